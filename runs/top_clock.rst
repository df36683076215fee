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
