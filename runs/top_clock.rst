Top clock tree runs
===================

These runs built the top's compute clock tree on the placed top
(``build/roach_tsc/5_place.odb``) with ``flow/roach_tsc/cts.tcl``. Times are
at SS with placement parasitics and the clock estimated on M6. The tile
stood in by its timing views written after its own clock tree, with its
registers 167.2 ps (SS) and 106.6 ps (FF) behind its clock pin. These were
development runs outside make; the run that counts is the one that
``make top-cts`` makes from the routed tile's views, recorded in the run
table.

Stock tree from the port
------------------------

The tree builder alone, rooted at the ``dac_clk`` port, gave the top's
registers a mean arrival of 704 ps and a spread of 257 ps (574 ps at
``dac_data[165]``, 831 ps at ``capture.sample_word[106]``). With
BUFx16f buffers, a 100 um buffer distance and M6 estimates it was 539 ps
and 167 ps. The root buffer sat at the centre of the sinks, 400 um of wire
from the port, and every gated branch came out later than the ungated
ones. This layout could not meet 595 ps of insertion or 30 ps at the port
registers, so the trunk, the H-tree and the taps are placed by script.

Trunk and H-tree
----------------

With buffers every 80 um and M5 estimates, the tile clock pins were at
517 to 521 ps. With BUFx16f every 150 um and M6 and M7 for clocks they are
at 387.3 to 388.7 ps, so the tiles' registers are at 555.2 ps. The plan
gave 355 ps to the pin (port driving cell included) and 240 ps inside the
tile. The pin takes 33 ps more, and the tile 73 ps less, so the total of
595 ps holds with 40 ps to spare.

Register groups
---------------

Each top register hangs on one of 16 band taps and 12 west taps. The first
version delayed each tap as a whole. Registers behind a clock gate then
came a gate and a subtree (about 200 ps) after the ungated ones under the
same tap, and hold repair inserted 5,570 buffers::

  capture.sample_enable (ungated, 365.5 ps) -> lane[15].tile/run
  11 hold buffers in series, setup -142.1 ps

The fixes that followed, all in one run:

* Each tap drives a separate net for gates, registers and SRAMs.
* Every clock gate with more than 24 registers is split by location into
  copies that share its enable (108 copies).
* Every group (the ungated registers of a tap, the registers of each gate,
  each SRAM) is padded toward the tiles' registers, first at the tap, then
  at the gate's clock pin. Buffer counts are rounded down.

Groups then lay between 527 and 597 ps, but hold repair still inserted
5,847 buffers. The breakdown by endpoint showed why::

  HOLD SS sram:wd_in               512 worst -125.0
  HOLD FF top:capture.sample_word  213 worst  -86.7
  HOLD FF top:memory               132 worst  -28.1

The SRAMs' clock pins sat under their tap's register padding and got their
own on top, and the band taps, hung on the column taps, left the sample
register 80 ps after the input ports' reference register. Each SRAM now has
its own net and is matched 70 ps ahead of its registers (its inputs need
50 ps of hold), and the band taps branch off the H-tree one level higher.

The last two runs also moved the band taps and padded in two steps, first
with BUFx16f at the taps and BUFx4 at gates and SRAMs, then with BUFx2. The
band buffers now hang on the root beside each level-2 buffer, in mirror
pairs, because hanging them on the level-1 nets spread the tile clock pins
over 46 ps (367.6 to 413.7 ps).

================================  ============  ==============  ===============
Version                           Hold buffers  Setup WNS (SS)  Tile clock pins
================================  ============  ==============  ===============
taps delayed whole                5,570         -191.4          387.3 to 388.7
gate copies, padded groups        5,847         -10.3           387.3 to 388.7
SRAM nets, band taps on level 1   5,870         -2.1            374.4 to 375.5
band taps on the root, fine pads  4,699         -55.7           398.8 to 400.1
================================  ============  ==============  ===============

The setup misses of the last rows are on ``cfg_write[15]`` to its tile,
which the next placement fixed with a copy of each control register per
tile (Top placement, clock tree and routing).

Port registers of both levels after routing (run clock-flat-1)
--------------------------------------------------------------

Run make-signoff-8 failed ``make check-clock`` on one item: the port
registers of both levels lay up to 38.8 ps from their common mean at SS,
against the plan's 30 ps. All 65 registers over the bar were in three
groups of the west band, ``capture.observation_data`` and the observation
count gate's enable, each clocked through a tap, fourteen BUFx16f pads with
little wire between them, and a small tree (from the flat check's tables,
``build/layout_checks/clock/clock_SS.tsv`` and ``clock_FF.tsv``)::

  group (tap)                 registers  SS from the mean  FF from the mean
  clock_tap_west_lower_0_0    36         +29.5 to +34.1    -6.5 to -2.5
  clock_tap_west_lower_1_0    28         +36.6 to +38.8    -1.1 to +0.4
  clock_tap_west_lower_1_1    1          +30.6             -6.9

The tiles' 4,512 port registers set the mean (530.7 ps at SS, 359.8 ps at
FF). The tree stage matches each group on placement estimates, and a branch
that is nearly all buffers slows down more from FF to SS than the tiles'
mix of wire and buffers, so these groups drifted 35 ps between the
corners. Which way a routed group lands has changed from run to run
(make-signoff-3: 37 ps late at SS; exp-clock2: 31 ps early at FF), so the
fix is made after routing, where the wires are known.

The threshold-voltage ECO stage now holds the top's port registers within
20 ps of both levels' mean at SS and FF. It needs the tiles' port
registers, which the top's session sees only as the tile's clock pin. The
tile's views therefore give its port registers' mean insertion for each
corner, and the first version took that at a clean clock edge: the session
read the mean 9.1 ps (SS) and 5.1 ps (FF) below the flat check. The tile's
clock pins see 35.8 ps of slew at SS and 27.6 ps at FF, and the tile's own
session gives its port registers 148.0, 153.9, 159.6 and 163.8 ps at SS
with 0, 20, 40 and 60 ps of slew (89.5 to 99.5 ps at FF). Interpolated at
each tile's own slew, the session read the mean as 531.0 ps (SS) and
360.0 ps (FF), within 0.3 ps of the flat check, and the top's port
registers from 14.7 ps before to 38.4 ps after it (flat: 14.3 and 38.8).

The pass swaps the nearest LVT buffer of the late register's own branch
(pads and the trees below taps and gates, never a tap or the trunk) for its
SLVT twin, keeps a swap only if the slacks and the other port registers
stay within their bars, and takes each register's deviation afresh after
every swap. A first version, which took the deviations once a pass, kept
swapping up the chain after the group was in place and reached the west
trunk (``clock_west_entry``, 2,508 registers) before it was stopped; the
trunk and taps are now out of its reach. On make-signoff-8's routed top
(``6_route.odb`` with its own extraction, 4 threads, 126 s)::

  ECO both levels before: top port registers from -14.7 to 38.4 ps of both levels' mean (SS 531.0 ps, FF 360.0 ps)
  ECO both levels pass 1: 65 of 449 top port registers more than 20.0 ps after both levels' mean
  ECO both levels pass 5: 0 of 449 top port registers more than 20.0 ps after both levels' mean
  ECO both levels after: top port registers from -14.5 to 20.0 ps of both levels' mean
  ECO 19 clock buffers swapped for both levels' port registers
  TIMING both levels swapped SS setup WNS 5.1 TNS 0.0 hold WNS 17.0 ps
  TIMING both levels swapped FF setup WNS 236.4 TNS 0.0 hold WNS 4.7 ps

The 19 swaps were 11 pads and 8 tree buffers; FF hold rose from +0.5 to
+4.7 ps in the session and SS setup stayed at +5.1 ps. This run wrote no
GDS and had no sign-off: the flat check of the change is run
make-signoff-9, which builds both levels with it from an empty folder.
