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

The activity was not lowered.

Routed figures (run make-signoff-8)
-----------------------------------

``make signoff`` on a clean clone of commit f7cbc74 built both levels with
the new grid and the tile's workload, and sign-off judged them:

===========================  ================  ================
Figure                       make-signoff-6    make-signoff-8
===========================  ================  ================
Tile power (TT, workload)    2.559 mW (pulse)  11.835 mW
Tile IR drop VDD, VSS        0.21%, 0.19%      0.25%, 0.23%
Top power (TT, workload)     106.7 mW          255.1 mW
Top IR drop VDD, VSS         1.87%, 1.79%      2.27%, 2.12%
Summed drop VDD, VSS         2.08%, 1.98%      2.52%, 2.34%
===========================  ================  ================

The top's worst nodes are still the tiles' own (VDD 15.9 mV at
``lane[2].tile``, VSS 14.8 mV at ``lane[15].tile``), so the margin to the
2.5% share is 0.23% on VDD. Of the top's 255.1 mW, 238.6 mW are macros:
sixteen tiles at 11.835 mW and eight SRAMs at their Liberty power plus the
specification's 3 mW each. Both SRAM figures are estimates. The double M8
density over the tiles cost nothing visible in routing: global routing had
no overflow, and detailed routing ended with 0 violations after 5
iterations (3,206 s on 14 threads, against 2,428 s in make-signoff-6 on
a machine that was also running a second detailed route part of the time).

Run make-signoff-9, the release run, gave the same figures at both levels
but the top's power, 255.15 mW against 255.12 mW (the 19 clock buffers
that its threshold-voltage stage swapped to SLVT); the drops are unchanged
(VDD 2.2747%, VSS 2.1167% at the top; summed 2.521% and 2.342%).
