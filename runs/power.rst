Power and IR drop on a sustained workload
=========================================

Sign-off takes a block's power from the run that its ``[power]`` table names,
or else from the first run of its testbench. Until commit 2cdcd4d the tile's
table named none, so its power came from ``test=latency``, a single
centre-tap pulse into a tile that otherwise idles: 2.559 mW (run
make-signoff-6). The top's sign-off counts each of the sixteen tiles at its
own run's figure, so the top's power (106.7 mW) and its IR drop (1.87% VDD,
1.79% VSS of a 2.5% share) rested on tiles that barely switched.

Tile workload
-------------

The tile testbench has a run ``test=workload`` (``tests/gen_tile_cases.py``).
After reset it writes the nominal coefficient set, each value perturbed by up
to 48 as the top's workload perturbs it, with a nonzero delay word, and
swaps it in. From cycle 40 every sample input gets a new random full-scale
value each cycle for 2,000 cycles with ``run`` high. Every output is checked
against the model like the other runs. The tile's ``[power]`` table names
the run and opens the window at 50 ns, after reset and configuration.

The toggle rate at the tile's sample inputs, from sign-off's activity files
over each power window:

==============================================  =====  ==================
Source                                          Bits   Toggles per cycle
==============================================  =====  ==================
Tile bench, ``test=workload``                   60     0.498 (0.475 to 0.533)
Top bench, ``test=workload``, all 16 tiles      960    0.501 (0.452 to 0.542)
==============================================  =====  ==================

The new run gives one tile what the top's workload gives each tile
instance.

Figures on make-signoff-6's layout
----------------------------------

Sign-off was run with ``--only bench,power,ir`` on the tile, and with
``--only power,ir`` on the top with each tile counted at the new figure,
on make-signoff-6's databases:

=======================  ==============  ==============
Figure                   Latency pulse   Workload
=======================  ==============  ==============
Tile power (TT)          2.559 mW        11.838 mW
Tile IR drop VDD, VSS    0.21%, 0.19%    0.25%, 0.22%
Top power (TT)           106.7 mW        255.1 mW
Top IR drop VDD, VSS     1.87%, 1.79%    3.42%, 3.43% (fail, 2.5%)
=======================  ==============  ==============

Sign-off's lines::

    FAIL  ir           0 of 2 items passed, 770 s
            fail drop/VDD: 3.423 % (at most 2.5), 24 mV at lane[2].tile (188.028, 203.85)
            fail drop/VSS: 3.4269 % (at most 2.5), 24 mV at lane[14].tile (566.268, 203.85)

Cause
-----

The worst node of each supply is the tile instance itself, at the middle of
its outline. Sign-off's IR analysis (OpenROAD's ``analyze_power_grid``) ties
an instance's current to one terminal at the centre of each of its supply
pin shapes. The tile's pins are its nine M5 straps of each supply, 0.12 um
wide and 99.9 um long, so the whole tile current enters the top's grid at
the middle of each strap. The top's M8 straps crossed the tiles six pairs to
a column, 10.5 um apart, and the nearest stacks lay 2.2 um (VDD) and 3.1 um
(VSS) along the M5 strap from that point, at about 3.9 ohm a micron. That
segment and the stack took 1.4 ohm of the tile's 16.9 mA; the top's mesh
elsewhere dropped under 1%.

Fix
---

The top's grid stage (``flow/roach_tsc/pdn.tcl``, commit 6d36db6) lays the
M8 straps over the tiles at twelve pairs a column, the pitch and spacing of
the M9 straps (1.6 um wide, 1.028 um apart), and offsets them so that a VSS
strap and a VDD strap pass 1.3 um either side of every tile's middle row. The
stage checks each tile and stops if either supply's nearest M8 strap lies
more than 1.4 um from that row (seen failing with the old offset: VSS 2.186
um). An ``analyze_power_grid`` session on the grid stage's database, with
the tiles' and SRAMs' power placed on their instances and the bumps as
sources (run exp-ir-grid), read:

=================  =========  =========
Grid               VDD        VSS
=================  =========  =========
Six M8 pairs       3.41%      3.42%
Twelve M8 pairs    2.27%      2.12%
=================  =========  =========

The activity was not lowered. The routed figures of the new grid are in the
table of run make-signoff-7 below.
