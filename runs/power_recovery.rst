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

The whole reports are ``runs/farrow_tile/power_breakdown_release_1_1.txt``
and ``runs/roach_tsc/power_breakdown_release_1_1.txt``. Their check lines::

  SUM groups 11.8345 mW, sign-off power_mw 11.8345 mW, difference +0.0000 mW
  SUM groups 255.1701 mW, sign-off power_mw 255.1701 mW, difference -0.0000 mW
  OWN top 255.170 - 16 x 11.8345 (tiles) - 49.251 (SRAMs with added power) mW
  OWN_LOGIC_MW 16.57
  LEAKAGE own logic TT 0.0686 mW, SS 100 C 0.5105 mW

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

Run power-tile-1
~~~~~~~~~~~~~~~~

The sizing ran on release 1.0's final tile (make-signoff-11's build) in a
work area of its own, single-threaded in its timing loop, in 4,003 s over
18 passes::

  POWER 29707 cells kept as released
  POWER 21 endpoints start below 15 ps of setup, 225 below 15 ps of hold
  POWER 18734 cells may change
  POWER pass 1 above 120 ps: 3296 cells stepped down, 216 taken back, worst setup 3.28 ps SS, hold 8.38 ps FF
  POWER pass 10 above 40 ps: 2202 cells stepped down, 94 taken back, worst setup 6.70 ps SS, hold 8.38 ps FF
  POWER pass 16 above 22 ps: 1255 cells stepped down, 523 taken back, worst setup 6.70 ps SS, hold 8.38 ps FF
  POWER 10662 cells changed in all

5,772 of the changed cells took a smaller drive and 4,890 only a slower
threshold voltage. The route stage took the wires off 10,857 nets of the
resized cells and 1,706 more that crossed them on M1 or M2, and the
detailed route converged in four passes (4,758, 197, 114 and 0 violations,
1,218 s on 8 threads). On the extracted wires one path missed setup by
1.3 ps at SS, from ``branch_delay[8]`` through an unchanged INVx1 whose
rerouted net gave it 143.7 ps of delay to ``horner_1_partial_carry[14]``. The repair at the end of
the route stage (``eco/power_repair.tcl``) stepped the 47 cells on the four
paths under 5 ps one threshold voltage faster, which keeps every layout and
wire::

  POWER repair round 1: 4 paths under 5.0 ps, 47 cells one threshold voltage faster, worst setup 6.05 ps SS, hold 8.45 ps FF

The first route stage ran with the RVT fillers missing from its filler
list and stopped in the filler placement (DPL-0050, no fillers for RVTN);
the stage now lists them and writes the routed database before the fill.

Sign-off (``signoff run signoff/farrow_tile_power.toml -j 4``) passed every
check but goals and record::

  FAIL  goals        4 of 5 items passed, 0 s
          fail power_mw: 11.019 (at most 10.65)
  SIGNOFF FAIL farrow_tile-power (not signed off): 27 passed; failed: goals, record; not applicable: macros, antenna, rebuilt, levels, faults

The record check has no rows for ``farrow_tile-power`` in
``runs/signoff.csv`` until a run with ``--record`` writes them.

===============================  ===============  ===============
Figure (sign-off)                Release 1.0      power-tile-1
===============================  ===============  ===============
Power at TT                      11.835 mW        11.019 mW
Internal, switching, leakage     5.934, 5.858,    5.565, 5.420,
                                 0.042 mW         0.033 mW
Clock network                    1.015 mW         1.016 mW
Registers                        1.641 mW         1.619 mW
Combinational                    9.179 mW         8.384 mW
Setup func SS, TT, FF            +3, +101, +152   +6, +103, +154
                                 ps               ps
Hold func SS, TT, FF             +30, +16, +8 ps  +31, +16, +8 ps
Clock latency, skew              164, 31 ps       164, 31 ps
Mean register insertion (view)   152.3 ps SS,     152.3 ps SS,
                                 92.7 ps FF       92.6 ps FF
IR drop                          0.246%           0.271%
Cell area                        3,006 um2        2,878 um2
Cells resized, moved             0, 0             10,690, 0
Nets rerouted                    0                11,782
DRC, LVS                         0, clean         0, clean
===============================  ===============  ===============

The tile saves 0.82 mW (6.9%), short of the 10.65 mW target. The setup
floor of 15 ps holds most of the logic, whose paths have a few tens of ps
of slack, and a path may lose only what stands above the floor. The
rerouted wires moved a single path by more than 15 ps, so the floor cannot
simply come down without the repair after routing.

Run power-top-1
~~~~~~~~~~~~~~~

The top's stage ran on release 1.1's changed top (make-signoff-11's
build) with release 1.0's tile views; the recovered tile differs from them
by at most 0.2 ps of register insertion and keeps its port logic, and the
repair and sign-off read the recovered tile's views. The pads came first::

  POWER 139 chain pads swapped for lighter buffers, 53 kept
  STAGE power_pads done in 498 s

Of the 32 chains, 10 clock port registers and keep their 53 pads: six
chains of the DAC output's gates, the chains of the three west taps that
hold port registers (``west_lower_0_0``, ``west_lower_1_0``,
``west_lower_1_1``) and one chain above 30 port registers of the sample
input. The other 22 chain ends arrive
within 1 ps of release 1.1 at SS and FF, and within 0.3 ps in the
direction that shortens a close path: the largest moves are +0.97 ps at
SS (chain ``clock_pad_11``) and +0.94 ps at FF (``clock_pad_98``). Then
the sizing, in 2,334 s over 12 passes::

  POWER 19815 cells may change
  POWER pass 1 above 80 ps: 16127 cells stepped down, 287 taken back
  POWER pass 7 above 30 ps: 1009 cells stepped down, 169 taken back
  POWER pass 12 above 20 ps: 317 cells stepped down, 189 taken back
  POWER 17359 cells changed in all

The pass lines printed a worst setup slack of -2000.81 ps at SS throughout:
that is the session's own worst slack figure, which counted endpoints that
the path search and a new session both time as met. The stage now prints
the worst path's slack. 7,791 cells took a smaller drive and 9,568 only a
slower threshold voltage. The route stage took the wires off 12,892 of
their nets and 2,091 crossing nets, and the detailed route converged in
five passes (10,126, 611, 335, 13 and 0 violations, 2,808 s on 11
threads, 27 GB). The first route stage stopped in the filler placement
like the tile's, after a detailed route of 2,478 s, and ran again. The
repair then stepped 99 cells on ten paths under 5 ps one threshold voltage
faster (worst setup 5.93 ps at SS, hold 7.36 ps at FF on the flow's
extraction).

A first sign-off of that layout failed ``electrical`` on 17 pins:
downsized inverters of the tiles' configuration bus
(``tile_driver_inverter_cfg_data_*``) drove their rerouted nets with up
to 0.447 ns of slew at SS against 0.32 ns. The bus is static in the
workload, so those cells saved nothing. The repair now also steps the
driver of every slew miss one threshold voltage faster, which took 18
cells in two rounds and left no pin over the limit, and the sizing holds
the slew to 260 ps in its own session. Sign-off was stopped and run again
on the repaired layout.

DRC windows over the changed cells
----------------------------------

Sign-off runs the DRC deck on a draw of 10 um windows (372 of the top's
1,860, 36 of the tile's 66), and ``--seed`` draws others. Its reports do
not list the windows, but each window's clip (``drc/windowN.gds``) holds
every shape that touches the window and a 0.6 um margin, so
``tests/layout/drc_windows.py`` places each clip on the grid by its vias,
checks the placement against the markers in ``violations.txt``, and
reports the windows over a list of changed cells (``make
power-drc-windows`` for release 1.2's top). For release 1.1's 130 added
cells (the lane hold ECO), from make-signoff-11's default draw and the
draws of seeds 2 and 3 (run drc-windows-1)::

  WINDOWS change 1 lane hold in draw roach_tsc_lane_hold: 130 of 130 changed cells in 9 of 372 windows (window0, window1, window5, window6, window7, window9, window15, window17, window22)
  WINDOWS PASS: change 1 lane hold: 130 of 130 changed cells lie in a window of the 3 draws

The seeds drew the same nine windows over the change, because the draw
favours windows dense in wires, and that region is dense. All three draws
passed with 0 violations beyond the stock rules, so release 1.1's change
was checked by the deck in full, though by the same windows three times.
The check covers the cells only: of the 42 windows under the ECO's region
with its rerouted wires, the default draw holds 37 and each seed 35.

For power-top-1's 17,480 resized cells (``make power-drc-windows``, the
cells listed against release 1.1's changed top), the default draw of its
sign-off covered most of them, since they spread over the whole west band
and the north and south rows::

  WINDOWS change 2 in draw roach_tsc_power: 16495 of 17480 changed cells in 190 of 372 windows (window0, window1, ...)
  WINDOWS PASS: change 2: 16495 of 17480 changed cells lie in a window of the 1 draw

985 cells, mostly the tiles' broadcast tree buffers in the channels, lie
in no drawn window. No further seeds were drawn for the recovered top, and
the tile's windows (36 of 66 in power-tile-1's draw) were not compared
with its changed cells.

Run power-tile-2
~~~~~~~~~~~~~~~~

The second attempt at the tile lowered the setup floor to 8 ps, with the
repair after routing to catch what the new wires move. It continued from
power-tile-1's sized database (``POWER_START_DB``) with passes above 25,
19, 15 and 12 ps, which changed 2,534 more cells in 1,519 s. The route
stage rerouted the nets of the 6,867 resized cells of both steps, and its
repair took 684 cells one threshold voltage faster in three rounds (53
paths under 5 ps after routing, worst setup 1.54 ps before the repair,
5.07 ps after). Sign-off (``-D build=build/farrow_tile_power2``) gave
10.873 mW, but failed routing, DRC and electrical::

  fail rule/V1.M2.EN.2: 12495 of 'enclosure of V1 by M2 on one side : 5nm' at (26.68, 22.91) in farrow_tile, (29.78, 20.67) in farrow_tile, (29.78, 24.69) in farrow_tile and 12492 more; stock blocks have none
  fail rules/Corner_Spacing/M3: 914 in .../farrow_tile_power2/routing/violations.txt
  fail slew/func/SS: 19 pins over; worst _25670_/B1 0.3214 ns (at most 0.32), _25608_/B1 0.3214 ns (at most 0.32)
  fail power_mw: 10.873 (at most 10.65)

The detailed router ended with 0 violations of its own, so it worked to
other rules than the deck's. The continuation read the RVT LEF into a
database that already held it (ODB-0229, library already exists), which
this record first took for the cause; run power-top-3 below showed the
cause: extraction in the route stage's session drops the router's
patches. The stage now reads the RVT
LEF only into a database without it. The slew misses are 1.4 ps over the
limit and come from the missing slew limit in the sizing session, which
the stage now sets. power-tile-2's layout is therefore not a result, and
its 10.873 mW shows only what the lower floor saves: 0.146 mW more than
power-tile-1, still 0.22 mW over the target.

Sign-off of power-top-1 (``signoff run signoff/roach_tsc_power.toml -j 9``,
with the tile of power-tile-1) passed 27 checks, frozen, slack,
electrical, clocks, DRC and LVS among them, and failed four::

  FAIL  macros       10 of 11 items passed, 457 s
          fail lef/farrow_tile: 2 differences from the LEF that the layout was made with: the obstructions on RVTN, the obstructions on RVTP
  FAIL  levels       0 of 1 items passed, 0 s
          fail farrow_tile: build/signoff/farrow_tile_power/report.json says FAIL
  FAIL  goals        7 of 8 items passed, 0 s
          fail power_mw: 240.55 (at most 234.6)
  SIGNOFF FAIL roach_tsc-power (not signed off): 27 passed; failed: macros, levels, goals, record; not applicable: antenna, rebuilt, faults

The top's database still holds release 1.0's tile abstract, which the
recovered tile's abstract extends by obstructions on the RVT implant
layers; the stage must carry the new abstract into the database. The
levels check fails because the tile's own run fails its power goal, and
the record check has no rows for the new configuration yet.
``make power-own-logic`` on the two runs (run power-breakdown-2)::

  OWN_LOGIC_MW 15.00
  FAIL: the top's own logic is 15.00 mW, over --max-own-mw 14.85

=============================  ===============  ===============
Group of the top's own logic   Release 1.1      power-top-1
=============================  ===============  ===============
Clock network                  7.551 mW         6.849 mW
Registers                      2.138 mW         2.089 mW
Sample bus repeaters           1.948 mW         1.855 mW
sample_out repeaters           0.424 mW         0.273 mW
Hold buffers                   1.071 mW         1.054 mW
Other repeaters                2.695 mW         2.223 mW
Combinational logic            0.738 mW         0.650 mW
Own logic                      16.57 mW         15.00 mW
=============================  ===============  ===============

===============================  ===============  ===============
Figure (sign-off)                Release 1.1      power-top-1
===============================  ===============  ===============
Top power at TT                  255.17 mW        240.55 mW
Clock power                      7.551 mW         6.849 mW
Setup func SS, TT, FF            +5.1, +163.1,    +5.9, +162.4,
                                 +232.9 ps        +232.5 ps
Hold func SS, TT, FF             +17.0, +11.2,    +18.4, +12.5,
                                 +6.3 ps          +7.4 ps
Shift setup SS, hold FF          +7.19 ns,        +7.18 ns,
                                 +6.3 ps          +7.4 ps
Clock latency, skew, port skew   544.2, 46.2,     545.1, 47.3,
                                 27.8 ps          27.7 ps
Clock slew                       27.1 ps          27.4 ps
IR drop                          2.27%            2.12%
Cell area                        3,904 um2        3,647 um2
Cells resized, moved             0, 0             17,480, 0
Nets rerouted                    932              14,206
DRC, LVS                         0, clean         0, clean
===============================  ===============  ===============

The own scripts on the two levels (``make power-layout-checks``) passed
the SLVT share (top 3.29%, tile 7.40%, whole block 7.11%), the outline,
the bank slices, the summed IR drop (2.389% VDD, 2.194% VSS) and the
clock check with release 1.1's figures as reference, which held every
arrival within 0.8 ps::

  CLOCK pass: SS tile flops latest 549.7 ps, -0.1 ps from the reference, at most 3 ps
  CLOCK pass: SS port registers of the top mean 535.4 ps, +0.8 ps from the reference, at most 3 ps
  CLOCK pass: FF port registers of the top mean 363.7 ps, +0.4 ps from the reference, at most 3 ps
  CLOCK PASS: insertion delay, skew and port register arrival met

Flat timing failed at SS::

  FLAT func SS setup WNS -25.9 ps TNS -916.9 ps, hold WNS 18.4 ps TNS 0.0 ps
  FLAT worst max path capture.sample_enable$_SDFFE_PN1P_/QN to lane[14].tile/stage_gate[8].gate.gate/ENA, slack -25.9 ps

The sizing had stepped the wire repeaters and the broadcast tree of
``capture.sample_enable`` to RVT, and its last BUFx2 drives the tiles'
``run`` pins with 244 ps of slew. The tiles' timing views passed those
paths at the top, and release 1.1's flat timing had +5.1 ps. The stage now
keeps every cell between the top's registers and the tiles' pins, as it
keeps the port logic. FF and shift mode passed (hold +7.4 ps at FF).

The pads saved 0.70 mW of the clock network and the sizing 0.87 mW of the
rest, 1.57 mW in all against the 0.8 and 0.5 mW expected and the 1.72 mW
that the target needs. The hold buffers hardly moved (the hold floors
kept most of them), and their swap to HB1xp67 is the next lever.

Attempt 3 at the tile, attempts 2 and 3 at the top
--------------------------------------------------

The causes found in attempt 1 and the changes made for the next runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Cause in attempt 1
     - Change
     - Expected (mW)
   * - Tile
     - A cell that went back once was never tried again; of the cells in
       the 20 to 40 ps slack bins, which hold 4.1 of the 9.05 mW of the
       cells that may change, only 1,618 of 8,085 changed.
     - A cell that goes back stays out for the rest of its threshold
       only. The floor comes down to 5 ps, with passes above 80, 40, 25,
       16, 11 and 7 ps, and the repair after routing catches what the new
       wires move.
     - 0.2 to 0.3 (the 8 ps floor of power-tile-2 gave 0.146 on top of
       power-tile-1)
   * - Top
     - Flat timing missed by 25.9 ps on the tiles' run input.
     - The logic to and from the tiles' pins is kept (2,531 cells), and
       the recovered tile's abstract is taken into the database (in the
       end by reading the top from its DEF, ``eco/power_top_relink.tcl``,
       as run power-top-3 below found).
     - -0.24 (the bus repeaters that power-top-1 had sized)
   * - Top
     - The hold floors kept the hold buffers, and the 1,988 that toggle in
       the workload (0.91 of their 1.07 mW) lie in the port logic, which
       the sizing kept whole.
     - Hold buffers step to HB1xp67 whatever their own hold slack, also
       in the top's port logic, where only that step is allowed; the
       floor comes down to 10 ps, with a last pass above 14 ps.
     - 0.36

A hold buffer's step to HB1xp67 only adds delay, so the hold paths through
it gain; its setup paths are held to the floor like any other cell's. The
tile keeps its port logic whole, hold buffers too, since the top was closed
against its timing view. The top's port logic sets the top's own timing
views for chip integration; the step only lowers the setup slack of port
paths, which sign-off judges against the specification's port budgets.

Run power-tile-3
~~~~~~~~~~~~~~~~

The sizing ran on release 1.0's final tile in 2,536 s over 18 passes::

  POWER 9 endpoints start below 5 ps of setup, 225 below 15 ps of hold
  POWER 18734 cells may change
  POWER pass 1 above 80 ps: 4471 cells stepped down, 265 taken back, worst setup 3.28 ps SS, hold 8.38 ps FF
  POWER pass 10 above 16 ps: 1477 cells stepped down, 820 taken back, worst setup 5.01 ps SS, hold 8.38 ps FF
  POWER pass 18 above 7 ps: 945 cells stepped down, 827 taken back, worst setup 4.17 ps SS, hold 8.38 ps FF
  POWER 11308 cells changed in all

6,606 cells took a smaller drive and 4,702 only a slower threshold
voltage. On release 1.0's wires the sized netlist drew 10.896 mW
(power-tile-1's: 11.022 mW). The route stage took the wires off 11,845
nets of the resized cells and 1,670 crossing nets, and the detailed route
converged in five passes (4,346, 212, 110, 2 and 0 violations, 902 s on 8
threads). The repair stopped with an error on its first path from a port
(the path's port pin has no instance); ``eco/power_sizing.tcl`` and
``eco/power_repair.tcl`` now take a port's net instead, and the repair
ran again on the routed database with the same script lines::

  POWER repair round 1: 106 paths under 5.0 ps, 1072 cells one threshold voltage faster, worst setup 2.20 ps SS, hold 8.33 ps FF
  POWER repair round 2: 25 paths under 5.0 ps, 226 cells one threshold voltage faster, worst setup 4.08 ps SS, hold 8.33 ps FF
  POWER repair round 3: 9 paths under 5.0 ps, 0 cells one threshold voltage faster, worst setup 4.08 ps SS, hold 8.33 ps FF

Sign-off (``signoff run signoff/farrow_tile_power.toml -j 6``) passed 27
checks and left goals and record open::

  OPEN  goals        4 of 5 items passed, 0 s
          fail power_mw: 10.97 (at most 10.65)
  SIGNOFF OPEN farrow_tile-power (not signed off): 27 passed; open: goals, record; not applicable: macros, antenna, rebuilt, levels, faults

===============================  ===============  ===============  ===============
Figure (sign-off)                Release 1.0      power-tile-1     power-tile-3
===============================  ===============  ===============  ===============
Power at TT                      11.835 mW        11.019 mW        10.970 mW
Combinational                    9.179 mW         8.384 mW         8.338 mW
Registers                        1.641 mW         1.619 mW         1.617 mW
Clock network                    1.015 mW         1.016 mW         1.015 mW
Setup func SS, TT, FF (ps)       +3, +101, +152   +6, +103, +154   +4.4, +101.5,
                                                                   +152.0
Hold func SS, TT, FF (ps)        +30, +16, +8     +31, +16, +8     +30.3, +16.3,
                                                                   +8.3
Clock latency, skew              164, 31 ps       164, 31 ps       164, 31 ps
IR drop                          0.246%           0.271%           0.271%
Cells resized, moved             0, 0             10,690, 0        11,951, 0
Nets rerouted                    0                11,782           12,772
DRC, LVS                         0, clean         0, clean         0, clean
===============================  ===============  ===============  ===============

With the repair's 1,298 swaps taken back on sign-off's own parasitics and
activity (run power-what-if-2, below), the tile draws 10.890 mW: the repair cost 0.080 mW and the
sizing saved 0.945 mW on the final wires. The breakdown of the run (make
power-own-logic, run power-breakdown-4,
``runs/farrow_tile/power_breakdown_power_tile_3.txt``): combinational logic 7.463
mW (release 8.159), other repeaters 0.773 (0.906), hold buffers 0.102
(0.113), registers 1.617 (1.641), clock network 1.015 (1.015).

Where the tile stops
~~~~~~~~~~~~~~~~~~~~

Three attempts gave 11.019, 10.873 (not a result) and 10.970 mW against
10.65 mW. A lower floor and retried cells gained 0.05 mW over the first
attempt: the cells that still have their released drive and threshold
voltage sit on paths that the floor has already reached, and the new
wires cost more on the paths spent deepest. The levers left, each measured
by ``make power-what-if`` on power-tile-3's sign-off run with its repair
table (run power-what-if-2, ``runs/power_what_if_recovered.txt``,
sign-off's parasitics and activity):

=============================================  ==========  ===========
Case                                           Cells       Tile (mW)
=============================================  ==========  ===========
power-tile-3 as signed off                     0           10.970
The repair after routing taken back            1,298       10.890
Every cell that may change to RVT              12,863      10.401
Its exclusive-ors alone to RVT                 4,700       10.774
Registers to RVT                               1,239       10.908
Registers and clock gates to RVT               1,275       10.901
=============================================  ==========  ===========

- Every remaining LVT and SLVT logic cell to RVT would meet the target
  (0.57 mW), but these cells stand on the paths that the floor has
  reached: the sizing tried each of them at every threshold and took the
  step back. A third of that saving is in the exclusive-ors, whose RVT
  views disagree between SS and FF (STA-1111), so the sizing session,
  which times both corners, leaves them out.
- Registers to RVT save 0.062 mW, and slow every path that starts at
  them.
- The delay word's 110 registers hold one value through the workload and
  are clocked every cycle: 0.130 mW in the breakdown, which only a clock
  gate in the RTL would take out.
- The clock network (1.015 mW) is kept for the insertion that the chip
  was built around (P4).

The levers that timing leaves room for stay under the 0.32 mW that the
target still needs. The tile's target therefore stays
listed with power-tile-3's 10.970 mW, as the plan's budget foresaw for
arrays that fill the period.

Runs power-top-2 and power-top-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both started from release 1.1's changed top with power-tile-1's views,
which the recovered tiles match at their pins, since the tile keeps its
port logic. The pads came out as in power-top-1 (139 lighter, 53 kept,
the same chain ends). Run power-top-2 kept the logic at the tiles' pins
and let the hold buffers outside the port logic step to HB1xp67; it sized
16,245 cells in 1,824 s, 3,794 of them hold buffers, and was not routed.
On release 1.1's wires and sign-off's activity its own logic came to
14.876 mW against power-top-1's sized netlist at 14.666 mW: keeping the
tiles' pin logic cost the 0.21 mW that power-top-1 had taken from the bus
repeaters there, and the hold buffers that it swapped were the quiet ones
(0.07 mW). Of the 2,208 hold buffers that toggle, 1,895 lie in the port
logic.

Run power-top-3 let those step too, and sized 18,144 cells in 1,949 s
(5,693 hold buffers to HB1xp67, 7,028 other cells to a smaller drive,
5,423 to a slower threshold voltage only)::

  POWER 2 endpoints start below 10 ps of setup, 212 below 15 ps of hold
  POWER 20042 cells may change
  POWER pass 1 above 80 ps: 16664 cells stepped down, 171 taken back, worst setup 6.74 ps SS, hold 6.69 ps FF
  POWER pass 15 above 14 ps: 307 cells stepped down, 241 taken back, worst setup 7.93 ps SS, hold 6.69 ps FF
  POWER 18144 cells changed in all

On release 1.1's wires its own logic came to 14.514 mW. The route stage
took the wires off 18,672 nets of the 12,856 resized cells and 2,176
crossing nets, and the detailed route converged in seven passes (9,288,
608, 334, 29, 1, 1 and 0 violations, 2,109 s on 14 threads). The repair
stepped 294 cells on 44 paths one threshold voltage faster (worst setup
6.16 ps at SS, hold 7.29 ps at FF).

The first sign-off of power-top-3 failed routing, DRC and LVS, and
macros::

  fail rule/V1.M2.EN.2: 18314 of 'enclosure of V1 by M2 on one side : 5nm' at (49.44, 163.39) in roach_tsc, ...; stock blocks have none
  fail rules/Min_Area/M2: 15572 in .../roach_tsc_power/routing/violations.txt
  fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS
  fail lef/farrow_tile: 11 differences from the LEF that the layout was made with: the obstructions on RVTP, the obstructions on RVTN, the obstructions on LVTN, ...

The route stage had extracted the wires and repaired in its own session,
and extraction drops the detailed router's patches from its session's
database, as the top's threshold-voltage ECO had found in release 1.0's
routing. The same holds for run power-tile-2, whose route stage did the
same; its 12,495 V1.M2.EN.2 markers have that cause, not the second RVT
LEF read that the record above suspected. Power-tile-1, power-tile-3 and
power-top-1 were repaired in sessions of their own after a stop, which is
why they kept their patches. The route stages now end with the filled
database, and extraction (``eco/power_extract.tcl``) and the repair
(``eco/power_tile_repair.tcl``, ``eco/power_top_repair.tcl``) run in
sessions of their own.

The abstract: the recovered tile's obstructions reach 50.639 um where
release 1.0's reach 50.603 um, on every layer, so the boxes that the sizing
stage had added to the database's tile master (the RVT implants) could not
make it match; a master that the tiles use cannot be changed in a database
either. The top is therefore read from its DEF against the recovery's
LEFs, the recovered tile's among them (``eco/power_top_relink.tcl``). A
second sign-off of that database passed macros, frozen, LVS and the rest,
and failed routing on 14 spacing markers, where top wires on M2 to M5 ran
within a spacing of the tiles' grown obstructions at their east edges::

  fail rules/Metal_Spacing/M3: 8 in .../routing/violations.txt: cfg_write[9] and inst:lane[8].tile at 403.158 203.850 um, ...

So before that read, ``eco/power_top_edges.tcl`` adds the difference
between the two abstracts to the database's master, takes the wires off
the nets that come within 0.1 um of it (33 nets) and routes them again.

The edge stage found 33 nets within 0.1 um of the added boxes (on M2 to
M5 at the tiles' east edges and the RVT implants' whole boxes, which the
release abstract lacks), and its detailed route converged in four passes
(551, 4, 3 and 0 violations, 1,990 s on 14 threads): the router also
reroutes the neighbours of the nets it routes. Its session ended with an
error after its last line ("invalid command name }"), because the script
was edited on disk while it ran and OpenROAD reads a script as it goes;
the DEF had been written, and the later stages ran from it. The flow's
extraction of the relinked database and the repair then stepped 143 cells
one threshold voltage faster (worst setup 5.82 ps at SS, hold 5.71 ps at
FF on that extraction).

The third sign-off passed macros, frozen and LVS, and failed slack at
SS::

  fail setup/func/SS: -0.002846 ns (at least 0), capture.sample_word[191]$_SDFF_PN0_/QN to capture.current_word[191]$_SDFF_PN0_/D; 3 of 13076 endpoints miss, by 0.004722 ns in all

Sign-off's own extraction put that path 8.6 ps below the flow's. The
path runs through a chain of twelve wire repeaters that the sizing had
taken to RVT and smaller drives; none of its nets was among the 33, so the
router's rerouted neighbours are the likely cause of the change, and why
the two extractions disagree by that much was not found. A second repair
round read sign-off's parasitics (``parasitics/SS.spef`` and ``FF.spef``
of that run; ``eco/power_top_repair.tcl`` with ``POWER_REPAIR_DB``,
``POWER_REPAIR_SPEF_DIR`` and ``POWER_REPAIR_OUT``) and stepped 180 cells
on 19 paths faster::

  POWER repair round 1: 19 paths under 5.0 ps, 180 cells one threshold voltage faster, worst setup 6.13 ps SS, hold 7.29 ps FF

The third sign-off was stopped there, before its routing and DRC checks
had ended, and the fourth ran on the result.

The fourth sign-off (``signoff run signoff/roach_tsc_power.toml -j
14``, with power-tile-3's tile) passed 28 checks, DRC, LVS, routing,
macros, frozen and slack among them, and left levels, goals and record
open::

  OPEN  goals        7 of 8 items passed, 0 s
          fail power_mw: 239.8 (at most 234.6)
  SIGNOFF OPEN roach_tsc-power (not signed off): 28 passed; open: levels, goals, record; not applicable: antenna, rebuilt, faults

``make power-own-logic`` on it and power-tile-3's run (run
power-breakdown-4)::

  OWN top 239.796 - 16 x 10.9703 (tiles) - 49.251 (SRAMs with added power) mW
  OWN_LOGIC_MW 15.02
  FAIL: the top's own logic is 15.02 mW, over --max-own-mw 14.85

=============================  ============  ============  ============
Group of the top's own logic   Release 1.1   power-top-1   power-top-3
=============================  ============  ============  ============
Clock network                  7.551 mW      6.849 mW      6.850 mW
Registers                      2.138 mW      2.089 mW      2.108 mW
Sample bus repeaters           1.948 mW      1.855 mW      1.944 mW
sample_out repeaters           0.424 mW      0.273 mW      0.424 mW
Hold buffers                   1.071 mW      1.054 mW      0.653 mW
Other repeaters                2.695 mW      2.223 mW      2.383 mW
Combinational logic            0.738 mW      0.650 mW      0.656 mW
Own logic                      16.57 mW      15.00 mW      15.02 mW
=============================  ============  ============  ============

The hold buffers saved the 0.40 mW expected, and keeping the logic at the
tiles' pins gave back 0.40 mW (bus repeaters and the tiles'
configuration and run drivers among the other repeaters), so the own
logic stands where power-top-1 left it.

===============================  ===============  ===============
Figure (sign-off)                Release 1.1      power-top-3
===============================  ===============  ===============
Top power at TT                  255.17 mW        239.80 mW
Setup func SS, TT, FF            +5.1, +163.1,    +6.1, +157.2,
                                 +232.9 ps        +224.8 ps
Setup shift SS, TT, FF           +7,190.6,        +7,181.0,
                                 +7,275.7,        +7,267.7,
                                 +7,323.2 ps      +7,314.5 ps
Hold func SS, TT, FF             +17.0, +11.2,    +18.0, +11.8,
                                 +6.3 ps          +7.3 ps
Clock latency, skew, port skew   544.2, 46.2,     545.1, 46.7,
                                 27.8 ps          27.5 ps
Clock slew                       27.1 ps          27.1 ps
IR drop                          2.27%            2.11%
Cell area                        3,904 um2        3,605 um2
Cells resized, moved             0, 0             18,332, 0
Nets rerouted                    932              18,999
DRC, LVS                         0, clean         0, clean
===============================  ===============  ===============

The worst setup slack at TT and FF, and in shift mode at every corner,
fell 5.9 to 9.5 ps below release 1.1's, on paths with more than 150 ps
(func) and 7 ns (shift) to spare: the sizing holds its floors at SS for
setup and at FF for hold only, and the plan's bar of release 1.1's slack
less 1 ps at each mode and corner is missed there. At SS in function mode
and for hold everywhere the slack rose. The tile's slacks stay within
0.1 ps of release 1.0's or above at every mode and corner.

The own scripts (``make power-layout-checks``) passed the SLVT share (top
3.72%, tile 10.54%, whole block 10.06%), the outline, the bank slices, the
summed IR drop, and the clock check against release 1.1's figures, which
held every arrival within 0.6 ps::

  CLOCK pass: SS port registers of the top mean 535.2 ps, +0.6 ps from the reference, at most 3 ps
  CLOCK pass: SS tile flops latest 549.7 ps, -0.1 ps from the reference, at most 3 ps
  CLOCK PASS: insertion delay, skew and port register arrival met

Flat timing passed in all four sessions, at release 1.1's margin (+5.1 ps
at SS in function mode)::

  FLAT func SS setup WNS 5.0 ps TNS 0.0 ps, hold WNS 18.0 ps TNS 0.0 ps
  FLAT func FF setup WNS 209.1 ps TNS 0.0 ps, hold WNS 7.3 ps TNS 0.0 ps
  FLAT PASS: setup and hold met in 4 sessions of the flat hierarchy

Keeping the logic at the tiles' pins cured power-top-1's -25.9 ps, and
the ``flat_timing_power`` row leaves the pending list.

The netlist simulations (``make power-sim-checks``) passed scan shift at
both levels, four-state reset and latency (12 cycles on every lane), on
power-top-3's netlist before the second repair round, which changed
threshold voltages only. The hand-off views (``make power-views``) were
written from the final databases, and their check passed (17 arcs of the
top within 5.0 ps). Of the 18,332 changed cells, 16,861 lie in 194 of the
372 windows of the sign-off's DRC draw (``make power-drc-windows``); 1,471
lie in none, and no further seed was drawn.

Where the top stops
~~~~~~~~~~~~~~~~~~~

Three attempts at the top gave 15.00, 14.9 (estimate, not routed) and
15.02 mW of own logic against 14.85 mW, and 240.55 and 239.80 mW at the
top against 234.6 mW, of which the tiles' miss alone makes 5.1 mW
(16 x 0.32). The top's targets stay listed. ``make power-what-if`` on the
fourth sign-off's run (run power-what-if-2) puts the ceilings of the
top's own levers, on its own netlist without the tiles' and SRAMs' views
(14.714 mW there against sign-off's 15.02): every cell that may change to
RVT 0.197 mW, registers to RVT 0.098 mW, every cell to its smallest drive
with fractional drives 0.895 mW, most of it in the kept logic at the
ports and the tiles' pins. The lever left that reaches the 0.17 mW still
needed is the logic at the tiles' pins, if the tiles' timing views can be
made to agree with flat timing on the run input's clock-gate check and
the sample outputs, so that the sizing may spend slack there again.


What failed or went unchecked
-----------------------------

- Neither level meets its power target, so neither configuration gives
  SIGNOFF PASS, and release 1.2 does not exist yet. The tile's target is
  listed after three attempts (best 10.970 mW). ``make signoff`` in its
  new form, the release hash check inside it and ``signoff run
  --release`` on the recovered levels have not been run.
- This session's runs reached the stages as separate sessions, not through
  make: power-tile-3's repair ran again after its stop with the script
  lines of ``eco/power_tile_repair.tcl``, and power-top-3's fill, edge
  reroute, read against the new abstract, extraction and repair ran from
  its routed database with the scripts as committed, after the route stage
  of the earlier form had written its repaired database without patches.
  The make rules for the split stages (``6_filled.odb``,
  ``6_relinked.odb``, ``6_final.odb``) have been dry-run only.
- The top was sized and its resized cells' nets routed against release
  1.0's tile abstract; only the 33 nets within 0.1 um of the grown
  obstructions were routed against the recovered one. Sign-off's routing
  and DRC (on its draw of windows) judge the result.
- The sizing's floor check charges only the cells on a falling path: one
  to four endpoints per pass stayed under their floors (``POWER pass N: M
  endpoints still below their setup floor``), most likely through side
  loads whose RVT twins have more input capacitance. By how much, the log
  does not say; sign-off's setup slack came out above release 1.1's at
  both levels.
- The sizing took 2,536 s at the tile and 1,949 s at the top (power-tile-3,
  power-top-3), single threaded in its timing loop; ``make signoff`` hides
  the tile's beside the top's build.
- The second repair round of power-top-3, on sign-off's parasitics, is
  not in the make rules: ``make signoff`` would need a first sign-off of
  the top before it. The flow's extraction of the top read from its DEF
  put one path 8.6 ps above sign-off's, and the cause was not found.
- The top misses the bar of release 1.1's worst slack less 1 ps at TT and
  FF setup (function mode) and in shift mode at every corner (5.9 to
  9.5 ps lower, with more than 150 ps and 7 ns left); the sizing floors
  guard SS setup and FF hold only.
