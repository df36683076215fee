Top placement
=============

The first placements of the top used the placed tile's abstract
(``make tile-abstract``) and decided the floorplan and the reset fanout.

An early run with a stand-in tile view of 4 taps placed with a worst setup
slack of +9.6 ps at SS and hold misses of up to -135 ps on the tile inputs,
because that view had no clock insertion at all. It showed the layout in
``roach_tsc_place.png`` with the SRAM columns in the west band and the tile
array east of it.

With the real 5-tap views (51.1 x 101.0 um tiles) the core grew to
588.8 x 295.9 um inside a die of 597.5 x 304.6 um (1.96:1), at a starting
utilization of 52.3%. The column channels are 11.988 um and the central
channel 11.340 um.

==========  ==============  ==============  =============  ==============
Corner      Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
==========  ==============  ==============  =============  ==============
SS          -11.3           -11.3           +23.9          0
FF          +177.6          0               -14.4          -6,947
==========  ==============  ==============  =============  ==============

After the scan chain ports got real budgets in functional mode (300 ps on
the compute chains, 1 ns on the fabric chain), the top was placed again
(``top-place-taps5-b``): setup WNS -4.2 ps and TNS -4.2 ps at SS, +125.1 ps
at FF, hold +23.7 ps at SS and -14.4 ps at FF, 18,622 standard cells, 52.4%.

Clocks are ideal and parasitics are estimated from placement. The only setup
miss is the tile reset register, which drives ``rst_n`` of all sixteen tiles,
against the 410 ps that the tile's view asks for at SS. The compute reset
itself drives about 3,300 top flops; ``repair_design`` first chained its
buffers into a 1.2 ns path, and the flow now builds location-based buffer
trees for it (``flow/roach_tsc/fanout_trees.tcl``). The FF hold misses are
at the SRAM inputs, which need about 50 ps of hold, and are left for hold
repair after the clock tree.

Two departures from the plan were needed. M8 straps run over the tiles only,
because pdngen's channel repair fails (PDN-0179) with M8 across the whole core,
so the rest of the core joins M9 straight to the rails. The channel
blockages are hard during global placement and the first legalization, since
the placer filled soft ones with 72 output registers, and are softened after
it so that only buffers enter the channels.

Not run: scan stitching at the top (each scan input is looped to its own
flop), hold repair, the clock tree, global routing, bumps, and a DRC run on
the via stacks between the rails, the SRAM pins and M9.
