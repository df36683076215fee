Power recovery
==============

Change 2 takes power out of release 1.1 without touching its function, its
outline, its pins or the clock timing that the chip was built around. Each
level's recovery is an ECO on its released routed database:
``eco/power_tile_size.tcl`` and ``eco/power_tile_route.tcl`` on release
1.0's final tile (``make power-tile``), and ``eco/power_top_size.tcl`` and
``eco/power_top_route.tcl`` on release 1.1's changed top with the recovered
tile's views (``make power-top``). The configurations
``signoff/farrow_tile_power.toml`` and ``signoff/roach_tsc_power.toml`` sign
them off with the locked limits, a [frozen] table against the start and
goals on the power and the size of the change.

The targets, at TT on the sustained workload as sign-off's power check
counts it:

=========================================  ============  ===========
Figure                                     Release 1.1   Release 1.2
=========================================  ============  ===========
Tile ``power_mw``                          11.835        at most 10.65
Top's own logic                            16.57         at most 14.85
Top ``power_mw``                           255.17        at most 234.6
=========================================  ============  ===========

The top's own logic is the top's ``power_mw`` less sixteen tiles at the
tile's figure and eight SRAMs at their Liberty power plus 3 mW each.
Release 1.1's figure is 16.57 mW (255.17 - 189.35 - 49.25).

Where the power goes
--------------------

``make power-breakdown`` runs ``flow/power/breakdown.py`` on sign-off's
power table (``power/instances.tsv``) of each level's run, with the layout
netlist for the connections, and ``flow/power/leakage.tcl`` for the leakage
of the same netlist at SS 100 C. The breakdown below is of make-signoff-11's
runs (run power-breakdown-1). Its groups add up to sign-off's ``power_mw``
at both levels to within 0.0001 mW. Cells that reach several units share
their power evenly between them.

Tile, 11.835 mW:

===================  ======  ========  =========  =======  =======  ==========
Group                Cells   Internal  Switching  Leakage  Total    SS leakage
===================  ======  ========  =========  =======  =======  ==========
Clock network        223     0.584     0.430      0.0011   1.015    0.0088
Registers            1,239   1.404     0.233      0.0033   1.641    0.0318
Hold buffers         348     0.074     0.038      0.0003   0.113    0.0024
Other repeaters      1,176   0.379     0.523      0.0041   0.906    0.0246
Combinational logic  21,492  3.492     4.634      0.0334   8.159    0.2364
Sum                  24,478  5.934     5.858      0.0423   11.835   0.3040
===================  ======  ========  =========  =======  =======  ==========

===============  =========  ========  =========  =======
Unit             Registers  Cells     Total mW   Share
===============  =========  ========  =========  =======
Branch arrays    173        18,364    8.114      68.6%
Clock tree       0          187       0.981      8.3%
Horner step 1    140        1,067     0.687      5.8%
Horner step 2    104        1,003     0.609      5.1%
Horner step 3    68         931       0.504      4.3%
Branch values    72         609       0.391      3.3%
Window           60         340       0.308      2.6%
Delay word       110        264       0.133      1.1%
Output           12         119       0.069      0.6%
Control          36         93        0.034      0.3%
Coefficients     500        1,312     0.004      0.0%
Broadcast trees  0          189       0.001      0.0%
===============  =========  ========  =========  =======

The Booth arrays and compression trees of the four branches take two
thirds of the tile. Leakage is 0.04 mW at TT and 0.30 mW at SS 100 C, so
threshold voltage swaps can save little at TT, where the targets are set.

Top's own logic, 16.57 mW:

=====================  ======  ========  =========  =======  =======  ==========
Group                  Cells   Internal  Switching  Leakage  Total    SS leakage
=====================  ======  ========  =========  =======  =======  ==========
Clock network          1,978   5.332     2.210      0.0092   7.551    0.0717
Registers              3,582   1.802     0.323      0.0130   2.138    0.1098
Sample bus repeaters   327     0.118     1.830      0.0005   1.948    0.0050
sample_out repeaters   247     0.219     0.204      0.0005   0.424    0.0105
Tile input repeaters   361     0.000     0.002      0.0007   0.002    0.0035
Hold buffers           5,862   0.696     0.370      0.0053   1.071    0.0405
Other repeaters        4,550   1.212     1.458      0.0247   2.695    0.1592
Combinational logic    12,491  0.319     0.405      0.0148   0.738    0.1103
=====================  ======  ========  =========  =======  =======  ==========

The SRAMs count 49.25 mW (24.21 mW of Liberty power and 24 mW added) and
the sixteen tiles 189.35 mW. At SS 100 C the top's own logic leaks
0.51 mW, the SRAMs 1.03 mW (their view has one corner) and the tiles
4.86 mW, 6.41 mW in all.

===========================  =========  ========  =========
Unit                         Registers  Cells     Total mW
===========================  =========  ========  =========
Clock tree                   0          1,754     7.395
Sample input                 256        2,999     3.949
Output register              200        1,896     2.439
Capture                      847        7,160     2.057
SRAM wrapper                 1,190      5,110     0.252
Configuration                719        4,275     0.167
Correlator                   237        3,248     0.138
Register file and crossing   137        756       0.109
Reset                        17         50        0.025
LMS update                   203        1,663     0.020
Scan and test                0          489       0.016
===========================  =========  ========  =========

The clock tree takes 45% of the top's own logic. 872 of its cells are the
pads that delay the top's register groups to the tiles' insertion, and 224
of those are BUFx16f (2.34 mW). The sample path from the input registers
through the bus repeaters to the tiles' pins takes another quarter, most of
it in switching the long wires.

Choosing the levers
-------------------

``make power-what-if`` (``flow/power/what_if.tcl``) swaps every cell that a
recovery may change (no clock cell, register, clock gate, tie or delay
cell) and totals sign-off's power again on the same parasitics and
activity (run power-what-if-1). The top reads without the SRAMs' and tiles'
views here, so its released figure is 16.26 mW against sign-off's 16.57.

========================================  ===========  ===========
Case                                      Tile (mW)    Top (mW)
========================================  ===========  ===========
Released                                  11.835       16.260
Every cell RVT                            11.149       15.932
Smallest drive of each family             11.461       15.108
Smallest drive, fractional drives too     8.390        15.011
========================================  ===========  ===========

The flow bars the fractional drives (``*xp*``, ``*x1p*``) to ease routing,
and with that bar nearly every logic cell of the tile is already at its
family's smallest drive. With it lifted the same cells would save 3.4 mW,
a ceiling that slack cuts down. Threshold voltage swaps to RVT save at most 0.69 mW at the tile
and 0.33 mW at the top, because leakage is so small at TT. At the top,
sizing can save 1.25 mW at most, short of the 1.72 mW that the target
needs, so the clock pads are the other lever there.

Attempt 1
---------

The levers and the savings expected before the runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Lever
     - Expected (mW)
   * - Tile
     - Size logic cells down by slack, with fractional drives and RVT
       allowed, one step a pass, in passes above 120, 80, 55, 40, 30 and
       22 ps of setup slack at SS
     - 1.5 to 2.0
   * - Top
     - Lighter pads inside the pad chains of register groups without port
       registers, matched at the chain's end to 1 ps at SS and FF
     - 0.8
   * - Top
     - Size logic cells and repeaters down by slack, as at the tile
     - 0.5

The sizing (``eco/power_sizing.tcl``) keeps every register, clock gate,
tie, clock cell and the logic between the data ports and the registers as
released, so the tile's timing views and the clock insertion stay as they
were. A cell may step to a member of its family that is no wider and has
less input capacitance, or to a slower threshold voltage of the same
drive. After each pass a changed cell goes back when the worst path
through it falls below 15 ps of setup slack at SS, or below its released
slack where that was lower, and the changed loads of every path that
falls below 15 ps of hold slack at FF (or its released slack) go back too.
A cell that went back is not tried again. RVT exclusive-ors stay out,
because their SS and FF views disagree on the arcs (STA-1111), which a
session with both corners would time wrongly.

The pad chains (``eco/power_pads.tcl``) are the BUFx16f pads that drive
only the next pad. Each takes one of eight lighter buffers, whose mean
delay change against a BUFx16f in the same place was measured on release
1.1 (run power-pads-1, all 192 such pads swapped at once):

======================  =========  =========
Cell                    SS (ps)    FF (ps)
======================  =========  =========
BUFx4_ASAP7_75t_L       +6.99      +3.14
BUFx4_ASAP7_75t_SL      +2.79      +2.06
BUFx3_ASAP7_75t_SL      -4.05      -2.75
BUFx4f_ASAP7_75t_L      -1.26      -1.88
BUFx6f_ASAP7_75t_L      -3.04      -2.68
BUFx5_ASAP7_75t_SL      -0.69      -0.11
BUFx8_ASAP7_75t_L       +4.23      +1.95
BUFx10_ASAP7_75t_L      +1.38      +0.31
======================  =========  =========

The lightest cells are chosen first, and single pads are then changed while
that brings the chain's end closer to its released arrival. A chain whose
registers capture a path with less than 12 ps of hold slack at FF may only
arrive earlier there, and one that launches such a path only later, by
0.3 ps at most; the same holds the other way round for setup at SS.
Chains that clock a port register (of the sample, observation and DAC
ports) keep their pads.
