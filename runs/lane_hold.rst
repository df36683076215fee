Lane hold ECO
=============

Change 1 adds LMS_HOLD (0x0030) and ID revision 1 to release 1.0's top as
an ECO. The RTL, model, testbench and specification changes are the patch
``eco/lane_hold.patch``, which ``make lane-hold-src`` applies to a copy of
the sources under ``build/lane_hold/src``. The ECO stage
(``eco/lane_hold.tcl``, ``make lane-hold``) reads release 1.0's final top
and writes the changed top to ``build/roach_tsc_lane_hold``, and
``signoff/roach_tsc_lane_hold.toml`` signs it off with the top's locked
limits, a [frozen] table against release 1.0's final top and goals on the
size of the change.

The patch logic
---------------

The patched top synthesizes to 17,361 cells of its own against release
1.0's 16,966 (``make lane-hold-synth``). Its registers differ by the sixteen
mask registers and the new clock gate, and three handshake registers
(``access_done``, ``access_error``, ``sequencer.access_pending``) come out
of Yosys under another reset suffix. The other 395 cells are ABC's
restructuring of the same logic, which the ECO leaves alone.

The ECO maps ``eco/lane_hold_logic.sv`` instead, with the top's synthesis
settings. Its ports are the QN pins of the registers that the change reads
(the held access, the engine state, the pending flag, the fabric reset
synchronizer, the memory countdown, the compare group and the synchronized
compute reset) and the D pins of the registers whose next state changes
(the eight raise and lower decisions, the access error, answer and pending
flags and read data bits 0 to 15). Each changed D pin is cut from its old
net, which feeds the patch instead, so every old cone stays as it is. It
maps to 104 cells::

  ECO 104 patch cells, 16 mask registers and a clock gate added

Run lane-hold-1: make-signoff-9's top, an ICGx1 on sixteen registers
--------------------------------------------------------------------

The stage ran on make-signoff-9's final top in a work area of its own (4
threads, 12 for the route). The new cells settled 2.9 um at most from the
means of their nets, after the fill within 4 um of them was removed::

  ECO mask registers centred at (41.2, 165.0) um
  ECO compute reset taken from _00000__tree0_10_net
  ECO gate hung on clknet_2_0__leaf_clock_tap_west_upper_0_1_gates_clock, 4.3 um from the mask registers
  ECO 16 mask registers added to the end of chain 17, 42.3 um from its last register
  ECO 3831 filler and decap cells removed
  ECO new cells legalized at most 2.9 um from their places
  ECO clock target 574.0 ps at SS over 58 registers, mask registers 58.7 ps short

Three pads (two BUFx4, then a BUFx6f in SLVT) brought the mask registers
to 577.3 ps against their neighbours' 574.0 ps at SS on placement
estimates. Ten hold buffers went on the mask registers' data and scan
inputs. 198 nets were changed or added and 231 more crossed the new cells,
and the detailed route converged in four passes (944, 41, 4, 0 violations).
The stage took 2,076 s, 1,706 s of it in the detailed route (26 GB at the
peak).

Sign-off on the result, all checks but drc, mutants and coverage, which ran
apart, passed 26 checks and failed one::

  FAIL  clocks       14 of 16 items passed, 261 s
          fail slew/func/TT: 93.032 ps (at most 60), lms_hold[9]$_SDFF_PN0_/CLK; 16 of 3582 pins over

The ICGx1 drove the sixteen mask registers with no tree below it, where
every other gate of the top has one: 138 ps of clock slew at SS. In the
same database an ICGx2 gave 71 ps, an ICGx3 50 ps and an ICGx4 40 ps, so
the stage now places an ICGx4. equiv proved all 3,586 registers equal to
the synthesized patched top, rtl equal to the patched RTL, frozen passed
with the 21 clock-tree additions excepted, and slack, IR drop and power
stayed at release 1.0's figures (setup +5.2 ps at SS, hold +6.3 ps at FF,
IR 2.27%, 255.2 mW). Coverage (99.8% of lines, 99.5% of branches) and
mutants (29 of 30, 19 of 20 in control logic) passed on the patched RTL.
The netlist simulations passed on the changed top: 20 chains shift, the
reset leaves no control output unknown, and the latency is 12 cycles on
every lane.

The DRC of lane-hold-1's layout, run apart on sign-off's default draw,
found nothing beyond the stock rules (137,763 stock markers on 372 of 1,860
windows).

Run lane-hold-2: the same start with an ICGx4
---------------------------------------------

With the stronger gate the mask registers came 88.8 ps short of their
neighbours, and five pads (four BUFx4 and a BUFx6f) matched them::

  ECO clock target 574.0 ps at SS over 58 registers, mask registers 88.8 ps short
  ECO SS: mask registers at 574.7 ps, their neighbours at 574.0 ps, last pad BUFx6f_ASAP7_75t_L
  ECO FF: mask registers at 350.1 ps, their neighbours at 352.1 ps, last pad BUFx6f_ASAP7_75t_L
  ECO 130 cells added in all, 4 of them hold buffers
  ECO 193 nets changed or added, 230 more cross the new cells
  ECO routed func: worst setup 67.4 ps at access_read_data\[12\]$_SDFF_PN0_/D, worst hold 11.9 ps at lms_hold\[14\]$_SDFF_PN0_/D
  ECO func: 137 registers below clknet_2_0__leaf_clock_tap_west_upper_0_1_gates_clock, worst setup 105.7 ps, worst hold 9.4 ps

The detailed route took four passes (921, 21, 11, 0 violations) and the
stage 2,618 s on 4 and 10 threads beside the release run's tile. Sign-off
passed clocks, frozen, goals on the size of the change, slack, electrical,
placement, routing, equiv, lvs, ir, power, structure and crossings. The
worst clock slew fell from 93.0 ps to 27.1 ps, and the change added 130
cells and rerouted 932 nets (at most 135 and 1,100).

The stage's last line for shift mode (worst setup -5,652 ps, hold
+5,327 ps below the leaf) reads the leaf's registers with ``test_mode``
held at 1 by the shift SDC, where OpenSTA passes no edge through a clock
gate, so those two figures mean nothing. Sign-off's shift slack on the
same layout is +7.19 ns setup and +6.3 ps hold. The stage now leaves
``test_mode`` free for that line, as it does for the changed endpoints, and
on lane-hold-2's database it reads +9,216.7 ps setup and +9.4 ps hold.

Run make-signoff-10: a clean ``make signoff`` of commit f738394
-----------------------------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of f738394
placed beside the shared lock, with an empty build folder, so sign-off
compared the lock this time. Release 1.0's levels came out byte for byte
as in make-signoff-9 (tile GDS and SS Liberty, top GDS, DEF and netlist),
with SIGNOFF PASS at the tile (27 checks, lock 2 of 2 among them) and at
the top (29 checks, lock 2 of 2), and the top's netlist simulations
passed. Release 1.0 therefore still builds from this checkout.

The ECO part started beside the top's sign-off and netlist simulations and
was killed as its detailed route began::

  == lane-hold-eco: FAILED after 392 s (exit 137), see build/roach_tsc_lane_hold/logs/6_eco.log
  Out of memory: Killed process 5661 (openroad.bin) total-vm:22822624kB, anon-rss:22092544kB

The changed top's netlist simulations, started next, found no netlist and
failed, and the changed top's sign-off part ran the ECO again through its
own prerequisites, alone, on 8 and 14 threads (2,033 s). Its DEF and
netlist equal lane-hold-2's byte for byte, as did every line of the stage
up to the route (921, 21, 11 and 0 violations). ``make signoff`` now runs
the ECO alone on 14 threads, ahead of both tops' sign-off runs.

The changed top's sign-off in that run gave SIGNOFF PASS with 30 checks,
lock, frozen, goals, equiv, rtl and drc among them::

  PASS  drc          3 of 3 items passed, 2255 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS roach_tsc-lane-hold: 30 passed; not applicable: antenna, rebuilt, faults, record

The changed top's netlist simulations, run by hand in the same build
folder once the netlist stood, passed (20 chains shift, chain 17 now 1,173
flops; no control output unknown after reset; 12 cycles of latency on
every lane). Release 1.0's top against the changed top, both from
make-signoff-10's sign-off runs (check-clock from lane-hold-2's layout
checks, whose layout is the same):

==============================  ======================  ======================
Figure                          Release 1.0 top         Changed top
==============================  ======================  ======================
setup func, SS / FF             +5.12 / +233.0 ps       +5.12 / +232.9 ps
hold func, SS / FF              +16.96 / +6.29 ps       +16.96 / +6.29 ps
setup shift, SS / FF            +7.192 / +7.323 ns      +7.191 / +7.323 ns
hold shift, SS / FF             +16.96 / +6.29 ps       +16.96 / +6.29 ps
mean dac_clk arrival, SS        544.0 ps                544.2 ps
clock skew (sign-off)           46.3 ps                 46.2 ps
port skew (sign-off)            27.6 ps                 27.8 ps
clock slew, worst               24.3 ps                 27.1 ps
port registers of both levels   20.3 / 14.5 ps          20.3 / 14.6 ps
(check-clock), SS / FF
insertion, latest tile          562.0 ps                562.0 ps
register at SS
IR drop, VDD / VSS              2.27% / 2.12%           2.27% / 2.12%
power (TT, workload)            255.15 mW               255.17 mW
SLVT share of the top           3.81%                   3.79%
placed cells                    29,268                  29,398
DRC, default draw               0 (137,852 stock)       0 (137,768 stock)
LVS                             clean                   clean
wire                            435,558 um              437,150 um
==============================  ======================  ======================

The ECO stage itself took 2,033 s, 1,677 s of it in the detailed route.
The run's later parts passed on both tops: the layout checks (on the
changed top insertion 562.0 ps at SS, port registers of both levels within
20.3 ps at SS and 14.6 ps at FF, flat timing in four sessions), and the
hand-off views, whose Liberty of the changed top lies within 5 ps of its
routed timing on all 17 arcs at SS and FF. The run took 14,336 s and
ended with ``failed: lane-hold lane-hold-sim-checks``. The two pictures of
the changed top were drawn afterwards in the same build folder
(``make lane-hold-overview lane-hold-picture``), since the failed ECO part
would have drawn them:

.. image:: roach_tsc/roach_tsc_lane_hold_overview.png

.. image:: roach_tsc/lane_hold_region.png

Not finished in make-signoff-10: the DRC draws with ``--seed 2`` and
``--seed 3`` on the changed top (192 of 744 windows run by 05:04) and
``signoff run --release`` on it, which had passed 20 checks when the
kernel killed one of its Python processes for memory beside the layout
checks. Neither counts, and make-signoff-10 does not stand as the release
1.1 run, since its ECO part failed.

Run make-signoff-11: release 1.1
--------------------------------

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
24617bc beside the shared lock, with an empty build folder, ran every part
and ended ``make signoff: 15526 s, failed: none``. The ECO ran alone on 14
threads (2,146 s for the part, 2,106 s for the stage, its detailed route
1,788 s at 921, 21, 11 and 0 violations) and wrote the same GDS, DEF, ODB
and netlist as make-signoff-10 byte for byte. The changed top's sign-off
part::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 220 s
  PASS  equiv        6 of 6 items passed, 594 s
  PASS  drc          3 of 3 items passed, 2568 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS roach_tsc-lane-hold: 30 passed; not applicable: antenna, rebuilt, faults, record

with ``cells_added 130``, ``cells_removed 0``, ``cells_resized 0``,
``cells_moved 0`` and ``nets_rerouted 932`` among the frozen check's
figures. Release 1.0's top against the changed top, both from this run
(sign-off, its layout checks and its draws; release 1.0's further draws
are make-signoff-9's, on the same GDS):

==============================  ======================  ======================
Figure                          Release 1.0 top         Changed top
==============================  ======================  ======================
setup func, SS / TT / FF        +5.12 / +163.3 /        +5.12 / +163.1 /
                                +233.0 ps               +232.9 ps
hold func, SS / TT / FF         +16.96 / +11.20 /       +16.96 / +11.20 /
                                +6.29 ps                +6.29 ps
setup shift, SS / FF            +7.192 / +7.323 ns      +7.191 / +7.323 ns
hold shift, SS / FF             +16.96 / +6.29 ps       +16.96 / +6.29 ps
flat timing, func setup SS,     +5.1 / +6.3 ps          +5.1 / +6.3 ps
hold FF
mean dac_clk arrival, SS        544.0 ps                544.2 ps
clock skew (sign-off)           46.3 ps                 46.2 ps
port skew (sign-off)            27.6 ps                 27.8 ps
clock slew, worst (TT)          24.3 ps                 27.1 ps
port registers of both levels   20.3 / 14.5 ps          20.3 / 14.6 ps
(check-clock), SS / FF
insertion, latest tile          562.0 ps                562.0 ps
register at SS
skew over the tiles'            35.0 / 24.2 / 19.1 ps   35.0 / 24.2 / 19.1 ps
registers, SS / TT / FF
IR drop, VDD / VSS              2.27% / 2.12%           2.27% / 2.12%
summed with the tile            2.52% / 2.34%           2.52% / 2.34%
power (TT, workload)            255.15 mW               255.17 mW
SLVT share of the top           3.81%                   3.79%
placed cells                    29,268                  29,398
DRC, default draw               0 (137,852 stock)       0 (137,768 stock)
DRC, ``--seed 2``               0 (137,196 stock)       0 (137,133 stock)
DRC, ``--seed 3``               0 (136,447 stock)       0 (136,524 stock)
LVS                             clean, 0 of 30,330      clean, 0 of 30,460
                                nets open               nets open
wire                            435,558 um              437,150 um
run time                        top part 4,918 s        ECO part 2,146 s
==============================  ======================  ======================

The changed top's two further DRC draws ran at nice 19, 4 threads each,
beside this run's tile and top parts, on make-signoff-10's changed top GDS,
whose SHA-256 (abe88b1c8d2b979a...) equals this run's; each took about an
hour. The draws may overlap, and the overlap was not counted.

``signoff run signoff/roach_tsc_lane_hold.toml --release -j 14`` on this
run's changed top, into its own ``--out`` folder, gave SIGNOFF PASS with
31 checks passed in 2,085 s, the record check among them (21 of 21
figures). Release 1.1 is commit 24617bc (``runs/release.rst``).

