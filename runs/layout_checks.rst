Layout checks of the hierarchy
==============================

``make layout-checks`` runs the project's own checks of the targets that
sign-off does not measure. It is part of ``make signoff``. Each check is also
a target of its own:

=====================  ==========================================================
Target                 What it judges
=====================  ==========================================================
``check-flat-timing``  setup and hold of the whole hierarchy, the top's netlist
                       linked with the tile's in all sixteen instances, func and
                       shift at SS and FF, one ``sta`` session each, four at once
``check-clock``        dac_clk insertion delay into the tiles at SS (595 ps) on
                       the latest tile flop's arrival without OCV derate, skew
                       over all tiles' flops at SS, TT and FF (100 ps), and the
                       port registers of both levels against their common mean
                       at SS and FF (30 ps). It also reports the earliest, mean
                       and latest tile flop arrival with and without derate at
                       every corner
``check-slvt``         SLVT share of cells in the top, the tile and the whole
                       block (35%)
``check-outline``      starting utilization, both outlines, and every channel
                       between tiles (12 um)
``check-banks``        bank displacement from its slice on the final tile
                       (1.5 um), and the tile's own sign-off timing on the same
                       database
``check-ir``           static IR drop of tile (0.5%) and top (2.5%) and their
                       sum (3%) on VDD and VSS
=====================  ==========================================================

By default the checks read the sign-off output of both levels
(``build/signoff/farrow_tile`` and ``build/signoff/roach_tsc``) and the final
databases. A missing file, a session that does not finish, or a net without
full parasitics is a failure. You can point them at other views with
``LAYOUT_TOP``, ``LAYOUT_TILE``, ``LAYOUT_TILE_DB`` and ``LAYOUT_TOP_DB``.
``make layout-views`` writes such views (netlist and parasitics estimated from
placement) from any unrouted database, for example::

  make layout-views LAYOUT_VIEWS=late LAYOUT_VIEW_TILE_DB=build/farrow_tile/6_final.odb \
    LAYOUT_VIEW_TOP_DB=build/roach_tsc/6_cts.odb
  make check-clock LAYOUT_TOP=build/layout_checks/late/roach_tsc LAYOUT_TILE=build/layout_checks/late/farrow_tile

The flat run reads the committed SDC after setting ``clock_tree_built``, so
the mean clock arrival and the port budgets are those of the flat layout.
Clock arrival is taken midway between the early and the late arrival of the
rising edge, as sign-off takes it, and the late figure is printed beside it.

Inputs of these runs
--------------------

No sign-off run of either level had finished, so every figure below comes
from stand-in views with parasitics estimated from placement. They are no
result of the design.

========  ==========================================  ====================================
Set       Tile                                        Top
========  ==========================================  ====================================
placed    ``5_place.odb``                             ``5_place.odb``
first     ``6_cts.odb``                               ``6_cts_trees.odb``, trees only
late      ``6_final.odb`` (routed, placement RC)      ``6_cts.odb``, before routing
========  ==========================================  ====================================

The late set has 416,206 cells (24,450 per tile, 24,998 in the top).

Figures on the late set
-----------------------

==========================================  =======================  ======  =======
Figure                                      Value                    Limit   Verdict
==========================================  =======================  ======  =======
setup WNS func SS / FF                      -479.5 / -147.6 ps       0       fail
hold WNS func SS / FF                       -137.6 / -230.3 ps       0       fail
setup WNS shift SS / FF                     +7598.4 / +7781.6 ps     0       pass
hold WNS shift SS / FF                      +9.0 / -83.0 ps          0       fail
insertion delay at SS (late arrival)        859.1 (921.5) ps         595 ps  fail
skew over 19,824 tile flops SS / TT / FF    34.0 / 28.5 / 26.2 ps    100 ps  pass
dac_clk port registers from mean, SS / FF   191.5 / 200.9 ps         30 ps   fail
fab_clk port registers from mean, SS / FF   5.4 / 4.6 ps             30 ps   pass
SLVT top / tile / block                     0.44 / 8.46 / 7.98%      35%     pass
==========================================  =======================  ======  =======

The worst setup path at SS runs from the ``test_mode`` port to a clock gate
in lane 15, and the worst hold path at SS from ``capture.sample_word[7]`` to
the scan input of ``tile_rst_n``. Neither level had its hold repair after
the tree when these databases were written.

The tiles' port registers arrive at 825 to 859 ps at SS, while those of the
top spread from 651 ps (the observation capture registers) to 976 ps (the
``dac_data`` output registers). The top's branches are therefore not yet
matched to a tile pin plus the tile's own insertion. The total insertion of
859 ps at SS is 264 ps over its limit.

The outline check on the placed top and the routed tile passed: tile 58.0%
at the floorplan and 51.08 x 100.98 um (1.98), top 52.3% and
597.5 x 304.6 um (1.96), and the 22 channels between tiles 11.340 to
11.988 um. Every bank of the routed tile lies in its slice (largest
displacement 0.000 um), but ``check-banks`` fails because the tile's sign-off
report, which holds its timing, does not exist yet.

Flat sessions took 375 to 388 s in func and 132 to 141 s in shift, about
6.5 minutes for all four at once with 4 threads each. A flat session on the
placed set used 2.5 GB. The clock sessions took about 4 minutes for three
corners at once, and up to 7.2 GB each on the placed set, whose clock nets
had no tree.

What the checks found on the way
--------------------------------

On the first set, 4,771 nets had only part of their parasitics. The fanout
tree buffers carried the same names as the nets that they drove, so the
SPEF reader took the node ``net3177_tree0_0:0`` for a pin of the buffer and
dropped it (``Warning 1652 ... pin net3177_tree0_0:0 not found``). The flow
has since named the nets apart, and the late set has no such net.

The first top tree database also held 62 nets and cells whose names
contained spaces, which a Verilog reader cannot parse
(``Error: 171 ... final.v line 19829, syntax error``). The stand-in views
replace the spaces and print how many they replaced. The later tree
database has none.

Bad inputs
----------

Each check was run once on a deliberately bad input, written by
``tests/layout/bad_text.py`` and ``tests/layout/bad_layout.py``
(``make layout-bad-inputs`` writes all of them).

=============  =====================================  ==================================  ==================================
Check          Bad input                              Before                              After
=============  =====================================  ==================================  ==================================
slvt           9,387 of 22,381 LVT tile cells moved   tile 8.46%, block 7.98%, pass       tile 46.85%, block 44.07%, FAIL
               to SLVT
outline        east half of the tile array moved      channels 11.340 to 11.988 um,       channels up to 14.988 um (2 over),
               3 um east                              pass                                FAIL in both scripts
banks          one ``horner_2`` flop of the routed    every bank 0.000 um, SLICE PASS     ``horner_2`` 2.000 um OVER,
               tile moved 2 um                                                            SLICE FAIL
clock          six BUFx2 in front of the clock pin    skew 34.0 / 28.5 / 26.2 ps, pass    skew 154.4 / 110.7 / 86.3 ps,
               of lane 5 (late set)                                                       FAIL at SS and TT
flat timing    the same netlist                       see below                           see below
ir             one tile cell's VDD lowered by 21 mV   see below                           see below
=============  =====================================  ==================================  ==================================

Some of the failing lines::

  SLVT FAIL: tile 11456 SLVT of 24450 cells, 46.85%, at most 35%
  OUTLINE FAIL: flow/roach_tsc/check_floorplan.py: channels between columns 11.988 to 14.988 um, at most 12
  OUTLINE FAIL: final top 22 channels between tiles 11.340 to 14.988 um, at most 12 (2 over)
  horner_2               52                     2.000  horner_2_branch\[0\]$_SDFF_PN0_  OVER
  CLOCK FAIL: SS: skew over 19824 flops of 16 tiles 154.4 ps, at most 100 ps (825.1 to 979.5 ps)
  CLOCK FAIL: TT: skew over 19824 flops of 16 tiles 110.7 ps, at most 100 ps (696.4 to 807.0 ps)

Flat timing and IR fail on the good stand-ins too, so their bad-input runs
show only that the figures follow the input. With the doctored clock, the
worst setup slack at SS went from -479.5 to -486.8 ps, and the slack across
lane 5's boundary moved by 110 to 130 ps while lane 4 moved by about 2 ps
(late set, func SS):

==============  ========  =======  =========  ========
lane 5          in setup  in hold  out setup  out hold
==============  ========  =======  =========  ========
before          +25.5     +163.4   +666.2     -57.5
after           +139.1    +34.2    +537.0     +56.1
==============  ========  =======  =========  ========

For IR, the stand-in drop files come from ``analyze_power_grid`` with the
tool's default activity, and no sign-off report exists to compare with, so
``check-ir`` failed on both. After the doctored file, the worst tile VDD cell
became the doctored one (``tile VDD: 3.109% (21.76 mV at _36298_ ...)``).

Not checked
-----------

- No check has run on sign-off output. The routed top, the extracted SPEF of
  either level, ``report.json`` and the IR results do not exist yet.
- ``check-flat-timing``, ``check-ir`` and the timing half of ``check-banks``
  have not been seen to pass, so their bad-input runs do not show a pass
  turning into a fail.
- The IR check reads the drop files that ``signoff help layout`` names
  (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``). Their names and the
  ``drop/NET`` items of ``report.json`` have not been seen from a real run.

Runs on the signed-off tile and the top after its tree
------------------------------------------------------

With the tile's full sign-off in ``build/signoff/farrow_tile`` and a partial
sign-off of the top's clock tree database in ``build/signoff/partial_top``,
three checks ran on real inputs::

  make check-outline check-banks check-slvt LAYOUT_TOP=build/signoff/partial_top LAYOUT_TOP_DB=build/roach_tsc/6_cts.odb

=============  =================================================================
Check          Result
=============  =================================================================
check-outline  PASS, utilization, outlines and channels met
check-banks    PASS, 0.000 um in every bank on the routed tile, which the
               sign-off timed at +4.0 ps setup and +8.6 ps hold
check-slvt     PASS, top 493 of 25,919 cells (1.90%), tile 2,069 of 24,484
               (8.45%), whole block 33,597 of 417,663 (8.04%)
=============  =================================================================

check-flat-timing, check-clock and check-ir need the top's extracted
parasitics and IR results, which wait for its routed database.

Routed layouts of both levels
-----------------------------

With the full sign-off runs of both levels in ``build/signoff/farrow_tile``
and ``build/signoff/roach_tsc`` (top run ``top-route-3``), every layout check
ran on the routed layouts with the default inputs::

  make check-slvt check-outline check-banks
  make check-clock LAYOUT_JOBS=3 LAYOUT_THREADS=2
  make check-flat-timing LAYOUT_JOBS=2 LAYOUT_THREADS=3
  make check-ir

=================  ==========================================================
Check              Result
=================  ==========================================================
check-slvt         PASS, top 1,027 of 27,193 cells (3.78%), tile 2,069 of
                   24,484 (8.45%), whole block 34,131 of 418,937 (8.15%)
check-outline      PASS, tile 51.084 x 100.980 um at 58.0%, top 597.5 x
                   304.6 um at 52.3%, 22 channels of 11.340 to 11.988 um
check-banks        PASS, 0.000 um in every bank, tile setup +4.0 ps and
                   hold +8.6 ps
check-clock        FAIL. Insertion 567.6 ps at SS (late 608.5 ps), skew over
                   the 19,824 tile registers 40.9 ps (SS), 30.3 ps (TT) and
                   25.9 ps (FF) pass. The dac_clk port registers of both
                   levels stand up to 85.2 ps (SS) and 77.3 ps (FF) from
                   their mean, against 30 ps, 198 and 190 of 4,961 over.
                   fab_clk's are within 5.9 ps.
check-flat-timing  FAIL. 418,945 cells, all nets extracted
check-ir           FAIL. Tile 0.210% plus top 36.456% (VDD), 0.189% plus
                   36.804% (VSS). With the SRAM bump column (``LAYOUT_TOP=
                   build/signoff/top_ir_column``), 3.627% and 5.431%,
                   against 3%
=================  ==========================================================

The flat timing, in ps, one session for each mode and corner:

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   SS      -133.9     -1,293.0   -11.6     -11.6
func   FF      +143.8     0          -19.6     -367.2
shift  SS      +7,497.7   0          +21.3     0
shift  FF      +7,645.0   0          +10.4     0
=====  ======  =========  =========  ========  ========

Flat timing agrees with sign-off in func mode. In shift mode sign-off reads
-23.4 ps of hold at SS from ``scan_in[17]``, which the flat check does not
report. The cause of the difference was not traced.

Routed layouts of run top-route-4
---------------------------------

``make layout-checks`` ran after the top's full sign-off of run
``top-route-4`` (out folder ``build/signoff/roach_tsc``), with the tile's
sign-off of its routed layout (``build/signoff/farrow_tile``). That sign-off
read the top's database as the first version of the threshold-voltage ECO
wrote it, without the router's patches; the patches change no timing,
clock or IR figure below by more than their few square nanometres of metal.

=================  ==========================================================
Check              Result
=================  ==========================================================
check-slvt         PASS. Top 537 of 28,126 cells (1.91%), tile 2,069 of
                   24,484 (8.45%), whole block 33,641 of 419,870 (8.01%)
check-outline      PASS. Tile 58.0% and 51.08 x 100.98 um (1.98), top 52.3%
                   and 597.5 x 304.6 um (1.96), 22 channels 11.340 to
                   11.988 um
check-banks        PASS. Every bank of the routed tile in its slice (0.000 um),
                   tile setup +4.0 ps and hold +8.6 ps in its sign-off
check-ir           FAIL. Top VDD 2.604% against its 2.5% share; summed drop
                   2.814% (VDD) and 1.965% (VSS), within 3%
check-clock        FAIL. Insertion 555.4 ps at SS (late 596.0 ps), skew over
                   the tiles' 19,824 flops 42.6 ps (SS), 31.2 ps (TT),
                   26.4 ps (FF), all within their bounds; port registers of
                   both levels 46.4 ps (SS) and 55.2 ps (FF) from their mean,
                   63 and 104 of 4,961 over 30 ps
check-flat-timing  FAIL. func FF hold -10.9 ps
=================  ==========================================================

The flat timing, in ps, one session for each mode and corner, 419,878 cells:

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   SS      +7.3       0          +17.2     0
func   FF      +216.4     0          -10.9     -263.2
shift  SS      +7,505.1   0          +4.0      0
shift  FF      +7,662.2   0          +2.8      0
=====  ======  =========  =========  ========  ========

The flat check's worst hold path at FF runs from the top's ``cfg_data[0]``
register into a tile's coefficient shadow register, which sign-off, timing
the tile by its Liberty view, passes. Sign-off reads hold at FF as -2.2 ps
on a top scan path, and -23.7 ps in shift mode at SS from ``scan_in[17]``,
which the flat check does not report; the cause of that difference was not
traced.

The cause, found in run make-signoff-1: the shift constraints hold
``test_mode`` at 1, under which OpenSTA passes no clock edge through a clock
gate, so the flat check left every gated register untimed in shift mode.
Since commit ef4cea1 it leaves ``test_mode`` free in its shift sessions;
on make-signoff-1's layout it then reads -21.3 ps at SS on the
``scan_in[17]`` path and fails (scratch out folder
``/var/cache/roach-tsc/flat_test``).

Routed layouts of runs make-signoff-1 and make-signoff-2
---------------------------------------------------------

``make layout-checks`` ran as the last part of each ``make signoff``, on
that run's sign-off out folders. Run make-signoff-1 used the flat check
before commit ef4cea1 (shift sessions without the gated registers).

=================  ==============================  ==============================
Check              make-signoff-1                  make-signoff-2
=================  ==============================  ==============================
check-slvt         PASS. Top 2.10%, tile 8.45%,    PASS. Top 612 of 28,914
                   whole block 8.02% of 419,974    (2.12%), tile 8.45%, whole
                                                   block 33,716 of 420,658
                                                   (8.02%)
check-outline      PASS                            PASS
check-banks        PASS                            PASS
check-ir           FAIL. Top VDD 2.504% of its     FAIL. Top VDD 2.596% of its
                   2.5%; sum 2.714% and 1.991%     2.5%; sum 2.807% and 2.005%
check-clock        FAIL. Insertion 555.1 ps (late  FAIL. Insertion 546.3 ps
                   595.7 ps), skew 43.9, 32.2 and  (late 586.7 ps), skew 44.2,
                   27.2 ps; port registers 43.7    32.9 and 28.3 ps; port
                   ps (SS) and 53.5 ps (FF)        registers 37.8 ps (SS, 140
                                                   over) and 48.6 ps (FF, 90)
check-flat-timing  FAIL. func FF hold -9.0 ps      FAIL. func and shift FF hold
                                                   -7.8 ps
=================  ==============================  ==============================

Flat timing of make-signoff-2, in ps, 420,658 cells:

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   SS      +3.2       0          +15.7     0
func   FF      +207.6     0          -7.8      -84.5
shift  SS      +6,904.8   0          +15.7     0
shift  FF      +7,068.7   0          -7.8      -80.3
=====  ======  =========  =========  ========  ========

Both FF misses are the same path, from the top's ``cfg_data[0]`` register
into lane[0]'s coefficient shadow register, which sign-off, timing the
tile by its Liberty view, passes. In make-signoff-2 the port registers
over 30 ps are the top's, all early: ``dac_data`` (72 at SS),
``capture.sample_word`` (68 at SS) and ``capture.observation_data`` (50 at
FF); the top's port registers' mean is 496.6 ps against the tiles' 522.6 ps
at SS.

Routed layout of run make-signoff-3
-----------------------------------

``make layout-checks`` ran as the last part of make-signoff-3 (commit
b40d3df: the west edge's VDD strap, register groups matched 26 ps after
the tiles, 18 ps of hold uncertainty across the tiles' boundary), on that
run's sign-off out folders:

=================  ====================================================
Check              make-signoff-3
=================  ====================================================
check-slvt         PASS. Top 672 of 28,900 (2.33%), tile 8.45%, whole
                   block 33,776 of 420,644 (8.03%)
check-outline      PASS
check-banks        PASS
check-ir           PASS. Summed drop VDD 2.059%, VSS 1.987% (tile 0.210%
                   and 0.189%, top 1.849% and 1.799% of its 2.5%)
check-clock        FAIL. Insertion 557.2 ps (late 598.0 ps), skew 42.3,
                   31.2 and 26.7 ps; port registers 37.1 ps (SS, 34 of
                   4,961 over) and 43.2 ps (FF, 24 over) from their mean
check-flat-timing  FAIL. func and shift FF hold -0.9 ps
=================  ====================================================

Flat timing of make-signoff-3, in ps, 420,652 cells:

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   SS      +5.9       0          +19.6     0
func   FF      +229.5     0          -0.9      -0.9
shift  SS      +6,767.3   0          +19.6     0
shift  FF      +6,948.9   0          -0.9      -0.9
=====  ======  =========  =========  ========  ========

The FF miss is sign-off's own path, the scan link from
``tile_driver_cfg_data_2__142`` into ``cfg_data[3]``; the miss into
lane[0]'s shadow register is gone. The port registers over 30 ps are the
capture unit's observation registers at SS (up to 570.4 ps against the
mean's 533.3 ps) and ``dac_data`` of lanes 0 and 1 at FF (319.0 ps
against 362.1 ps); the top's port registers' mean lies 6.4 ps before the
tiles' at SS.

Routed layout of run make-signoff-5
-----------------------------------

Run make-signoff-5 changed only three clock buffers of make-signoff-3's
layout from LVT to SLVT (commit a1ceea1). Its layout checks:

=================  ====================================================
Check              make-signoff-5
=================  ====================================================
check-slvt         PASS. Top 675 of 28,900 (2.34%), tile 8.45%, whole
                   block 33,779 of 420,644 (8.03%)
check-outline      PASS
check-banks        PASS
check-ir           PASS. Summed drop VDD 2.059%, VSS 1.987%
check-clock        FAIL. Insertion 557.2 ps (late 598.0 ps), skew 42.3,
                   31.2 and 26.7 ps; port registers 37.1 ps (SS, 34 of
                   4,961 over) and 43.2 ps (FF, 24 over) from their mean
check-flat-timing  PASS. func FF hold +1.1 ps, setup +230.0 ps; func SS
                   setup +5.9 ps, hold +19.6 ps; shift SS and FF hold
                   +19.6 and +1.1 ps
=================  ====================================================

Routed layout of run exp-clock3
-------------------------------

Run exp-clock3 rebuilt the top from its clock tree with the tree and
threshold-voltage stages of commits 18da01b and d7cd025 (the tile as in
make-signoff-5). ``make layout-checks``' targets ran on it one by one
after its second sign-off:

=================  ====================================================
Check              exp-clock3
=================  ====================================================
check-slvt         PASS. Top 786 of 29,258 (2.69%), tile 8.45%, whole
                   block 33,890 of 421,002 (8.05%)
check-outline      PASS
check-banks        PASS
check-ir           PASS. Summed drop VDD 2.076%, VSS 1.982%
check-clock        PASS. Insertion 557.6 ps (late 598.5 ps), skew 43.5,
                   32.0 and 27.3 ps; port registers 22.8 ps (SS) and
                   24.0 ps (FF) from their mean, 0 of 4,961 over
check-flat-timing  PASS. func SS setup +12.3 ps, hold +26.4 ps; func FF
                   setup +217.0 ps, hold +2.7 ps; shift SS and FF hold
                   +26.4 and +2.7 ps
=================  ====================================================

At FF the port registers of the top lie from 339.4 to 380.4 ps, their
mean at 367.1 ps, and the tiles' from 349.7 to 376.5 ps, their mean at
363.0 ps; the observation registers, behind stacked pads, are the earliest
(24.0 ps before the common mean). Before the threshold-voltage stage's
port skew pass, ``check-clock`` on the first sign-off's extraction gave
22.7 ps (SS) and 24.0 ps (FF), with ``dac_data`` of lanes 0 and 1 the
latest at 387.3 ps at FF. Flat timing took 223 s a session, two at once.

Insertion delay without derate
------------------------------

The insertion budget was judged on the mean of each flop's early and late
arrival, with 598.5 ps of late arrival (5% derate) beside it against
595 ps. The plan (Roach-TSC plan, Clock plan) now sets the budget on the
latest tile flop's arrival as the tree delivers it, without OCV derate,
since the DAC retiming stage is balanced against the built tree.
``clock_arrival.tcl`` measures every flop a second time after
``unset_timing_derate``, and ``clock_summary.py`` judges the latest
underated arrival at SS and reports the spread at every corner. On
make-signoff-6's layout (its sign-off output of commit c863a4b, check
script of commit 3d052c8):

======  =================================  =================================  =================================
Corner  Without derate                     Late, with derate                  Early, with derate
======  =================================  =================================  =================================
SS      524.6 / 551.2 / 570.0 ps           550.8 / 578.8 / 598.5 ps           477.3 / 498.8 / 516.8 ps
TT      418.3 / 438.6 / 451.5 ps           439.2 / 460.5 / 474.1 ps           380.6 / 397.4 / 410.7 ps
FF      356.9 / 374.2 / 385.5 ps           374.8 / 392.9 / 404.8 ps           324.7 / 339.5 / 350.3 ps
======  =================================  =================================  =================================

Each entry gives the earliest, mean and latest over the 19,824 tile flops.
The latest underated arrival, 570.0 ps at SS, leaves 25 ps of the budget, so
the tree was not shortened.

Run make-signoff-8
------------------

``make layout-checks`` ran as part of ``make signoff`` on commit f7cbc74:

=================  ====================================================
Check              make-signoff-8
=================  ====================================================
check-slvt         PASS. Top 1,096 of 29,268 (3.74%), tile 8.45%, whole
                   block 34,200 of 420,916 (8.13%)
check-outline      PASS
check-banks        PASS
check-ir           PASS. Summed drop VDD 2.521%, VSS 2.343%
check-clock        FAIL. Insertion 562.0 ps without derate (late with
                   derate 590.1 ps), skew 35.0, 24.2 and 19.1 ps; port
                   registers 38.8 ps (SS, 63 of 4,961 over) and 14.5 ps
                   (FF) from their mean
check-flat-timing  PASS. func SS setup +5.1 ps, hold +9.4 ps; func FF
                   setup +217.2 ps, hold +7.1 ps; shift SS and FF hold
                   +23.1 and +7.1 ps
=================  ====================================================

The tile flops' arrival, earliest, mean and latest:

======  ============================  ============================  ============================
Corner  Without derate                Late, with derate             Early, with derate
======  ============================  ============================  ============================
SS      525.3 / 546.7 / 562.0 ps      551.5 / 574.1 / 590.1 ps      478.1 / 494.7 / 509.5 ps
TT      418.9 / 434.6 / 444.1 ps      439.9 / 456.3 / 466.3 ps      381.5 / 393.8 / 403.9 ps
FF      357.8 / 370.5 / 377.9 ps      375.7 / 389.0 / 396.8 ps      325.7 / 336.2 / 343.8 ps
======  ============================  ============================  ============================

The port registers fail at SS alone, on the observation registers of the
west band::

    CLOCK   SS dac_clk port registers of the top: 449, 516.4 to 569.5 ps, mean 536.9 ps
    CLOCK   SS dac_clk port registers of the tiles: 4512, 514.8 to 549.8 ps, mean 530.1 ps
    CLOCK FAIL: SS: dac_clk port registers of both levels within 38.8 ps of their mean 530.7 ps, at most 30 ps (63 of 4961 over)
    CLOCK      569.5 ps  without derate    579.2 ps  late    608.2 ps  capture.observation_data[38]$_SDFF_PN0_/CLK

``capture.observation_data`` hangs on the west tap ``west_lower_1_0`` with
the same fourteen pad buffers as in make-signoff-6, where it arrived at
559.9 ps at SS without derate. The routed trunk ahead of the tap is slower:
``clock_trunk_3`` took 60.6 ps where it took 50.1 ps, and
``clock_west_lower`` 47.6 ps where it took 40.9 ps, so the whole west band
comes 17.6 ps later, while the tiles, fed by the H-tree, moved less. The
tree stage matches the groups on placement estimates of the clock wires and
cannot see this, and the threshold-voltage stage's port skew pass holds
only sign-off's limit (its worst port register was 26.7 ps after the mean,
against 40 ps). The miss stands in ``signoff/pending`` as ``clock_flat``.
A pass of the threshold-voltage stage that swaps the late west-band
groups' pads to SLVT against the both-level mean after routing, or a
margin on the west band in the tree stage, is the next fix.

Run make-signoff-9
------------------

``make layout-checks`` ran as part of ``make signoff`` on commit cf28fd4
(308 s), after the threshold-voltage stage had held the top's port
registers near both levels' mean (Top clock tree runs, run clock-flat-1):

=================  ====================================================
Check              make-signoff-9
=================  ====================================================
check-slvt         PASS. Top 1,115 of 29,268 (3.81%), tile 8.45%, whole
                   block 34,219 of 420,916 (8.13%)
check-outline      PASS
check-banks        PASS
check-ir           PASS. Summed drop VDD 2.521%, VSS 2.342%
check-clock        PASS. Insertion 562.0 ps without derate (late with
                   derate 590.1 ps), skew 35.0, 24.2 and 19.1 ps; port
                   registers 20.3 ps (SS) and 14.5 ps (FF) from their
                   mean, at most 30 ps
check-flat-timing  PASS. func SS setup +5.1 ps, hold +17.0 ps; func FF
                   setup +217.2 ps, hold +6.3 ps; shift SS and FF hold
                   +17.0 and +6.3 ps
=================  ====================================================

The tiles' arrivals are those of make-signoff-8 to the tenth of a ps. The
port registers::

    CLOCK   SS dac_clk port registers of the top: 449, 516.4 to 550.8 ps, mean 534.6 ps
    CLOCK   SS dac_clk port registers of the tiles: 4512, 514.8 to 549.8 ps, mean 530.1 ps
    CLOCK pass: SS: dac_clk port registers of both levels within 20.3 ps of their mean 530.5 ps, at most 30 ps (0 of 4961 over)
    CLOCK   FF dac_clk port registers of the top: 449, 349.5 to 374.3 ps, mean 363.2 ps
    CLOCK   FF dac_clk port registers of the tiles: 4512, 350.7 to 369.5 ps, mean 359.4 ps
    CLOCK pass: FF: dac_clk port registers of both levels within 14.5 ps of their mean 359.8 ps, at most 30 ps (0 of 4961 over)

The three west groups against the mean, from the check's tables:

============================  =========  ==================  ==================
Group (tap)                   Registers  SS, make-signoff-8  SS, make-signoff-9
============================  =========  ==================  ==================
``clock_tap_west_lower_0_0``  36         +29.5 to +34.1 ps   +16.0 to +20.3 ps
``clock_tap_west_lower_1_0``  28         +36.6 to +38.8 ps   +17.2 to +19.0 ps
``clock_tap_west_lower_1_1``  1          +30.6 ps            +17.7 ps
============================  =========  ==================  ==================

At FF the same groups moved from -6.9..+0.4 ps to -10.3..-5.0 ps. The
threshold-voltage stage's session put its worst register at 20.0 ps; the
flat check reads 20.3 ps. ``clock_flat`` left ``signoff/pending``.
