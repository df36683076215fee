Phase step ECO
==============

Change 3 mends the correlator's phase step on release 1.1's changed top as
an ECO. The RTL, model, testbench and document changes are the patch
``eco/phase_step.patch``, which ``make phase-step-src`` applies to a copy of
the lane hold sources under ``build/phase_step/src``. The ECO stage
(``eco/phase_step.tcl``, ``make phase-step``) reads release 1.1's changed
top and writes the mended top to ``build/roach_tsc_phase_step``, and
``signoff/roach_tsc_phase_step.toml`` signs it off with the top's locked
limits, a [frozen] table against release 1.1's changed top and goals on the
size of the change.

The fault
---------

A pass gives pair k the phase (n_first + A K k) mod 16, with n_first, A and
K of the capture that CAP_FIRST_J names, and the reset values n_first 0 and
A K 25 until the first selection after a compute reset ends (specification,
Correlation pass, as the patch leaves it). In release 1.1, ``capture_unit``
drove the correlator's ``phase_step`` straight from the product register
``pair_step[3:0]``. A compute reset and every capture start clear that
register, and the selection's four product cycles rebuild it from the
current CAP_A and CAP_K, while ``first_phase`` and ``first_j`` change only
when the selection ends. A pass then used a step that belonged to no
capture:

- after a compute reset, a step of 0, so the four slot phases of a word were
  equal and the hit routing merged the four terms into one accumulator with
  the last slot's sign;
- after a stop at U + 24 or S, a step of 0 again, and after a stop at S + 1
  a step of 5 at A = K = 5, a partial product;
- after a stop later in the selection with CAP_K written since the last
  capture, the new A K with the old n_first.

The mend holds the step in a register of its own, ``phase_step[3:0]``, which
loads from ``pair_step[3:0]`` together with ``first_phase`` and ``first_j``
at the end of the selection and resets to 9 (25 mod 16).

The test
--------

The top bench's new run ``+test=phase`` (in the patch) writes all 1,024
words of both memory sets through the register window after the compute
reset, with legal random slots, and checks the pass against the phases
25k mod 16. It then runs the loop at CAP_A = CAP_K = 5 and stops it in
cycles U + 24, S (U + 25) and S + 1, and, with CAP_K written from 5 to 9
during the pass before, in cycles S + 3 and S + 8. After each stop it
checks that CAP_FIRST_J kept its value and runs a pass over the memories
against the phases of the capture that CAP_FIRST_J names. The bench times
the CMD crossing at a repeating clock phase and reports the cycle in which
each stop was performed; every stop fell in its intended cycle. A
self-check fails where the data could not tell the rule from a step of 0,
5 or 13.

On release 1.1's RTL the run fails with 73 errors (seed 1) and 74 (seed
2), all of them accumulator mismatches::

  ERROR: pass with no capture since the compute reset: ACC[0] reads 12, model -6
  ERROR: stop in cycle U + 24: ACC[0] reads 0, model -254
  ERROR: stop in cycle S + 1: ACC[0] reads 230, model -254
  ERROR: CAP_K change, stop in cycle S + 3: ACC[6] reads -248, model 246

On the mended RTL it passes on seeds 1, 2, 3 and 5, as do the loop, hold,
workload, datapath, ahb and reset_random runs. ``signoff run
signoff/roach_tsc_phase_step.toml --only design,bench`` passes 14 of 14
bench items; the ten runs take 60 s together, against 40 s that the bench
check advises for gate simulation and mutants, since the phase run writes
4,096 words through the bus.

The model keeps the capture registers and the pass's phases in
``CaptureSelection``, whose phases change only when a selection ends. Six
new tests cover the pass after a compute reset, a stop before the
selection ends, a write of CAP_A, CAP_K or CAP_N0 between capture and pass,
and distinct phases in every word for every legal A and K (87 tests pass).

The ECO stage
-------------

The mended top synthesizes to 17,242 cells of its own against release
1.1's 17,361 (``make phase-step-synth``). Its registers differ from release
1.1's by exactly the four step registers, which Yosys maps as

::

  DIFFERENCE added DFFHQNx1_ASAP7_75t_L capture.phase_step[0]$_SDFF_PN1_
  DIFFERENCE added DFFHQNx1_ASAP7_75t_L capture.phase_step[1]$_SDFF_PN0_
  DIFFERENCE added DFFHQNx1_ASAP7_75t_L capture.phase_step[2]$_SDFF_PN0_
  DIFFERENCE added DFFHQNx1_ASAP7_75t_L capture.phase_step[3]$_SDFF_PN1_

with NAND2(QN of ``pair_step``, reset_n) on the bits that reset to 1 and
NOR2(reset, QN of ``pair_step``) on the others. The other cell differences
are ABC's restructuring of unchanged logic, which the ECO leaves alone.

``eco/phase_step.tcl`` makes the same change in the routed database. It
adds the four registers under the synthesized names, on the first phase
registers' gated clock and scan enable, and feeds them with the same two
gates and an inverter of the compute reset, taken from the nearest branch
of the reset tree. It then walks each load of ``pair_step[3:0]``'s QN nets
to the registers that its logic reaches: a load whose cone ends only in
correlator registers moves to the step register's QN net, and a buffer or
inverter whose cone reaches both sides is copied, the copy taking the
correlator's loads below it. Each step register joins its first phase
register's scan chain ahead of it. The new cells are legalized with every
other cell locked, after the fill within 4 um of them is removed, and the
changed nets and the nets whose M1 or M2 wires cross a new cell are routed
again.

A trial of the stage up to placement and timing on release 1.0's top, which
has the same capture unit and correlator, gave the same moves as the run
below.

Run phase-step-1, inside make-signoff-13
----------------------------------------

The stage ran inside ``make signoff`` (part phase-step, 14 threads) on the
changed top that the same run had just rebuilt and checked against release
1.1's hashes::

  ECO 9 correlator loads moved to the step registers, 3 buffers or inverters copied
  ECO compute reset taken from _00000__tree0_38_net
  ECO 2706 filler and decap cells removed
  ECO 12 new cells legalized at most 2.0 um from their places
  ECO placed func: worst setup 214.6 ps at capture.first_phase\[1\]$_SDFF_PN0_/D, worst hold 16.3 ps at capture.phase_step\[0\]$_SDFF_PN1_/SI
  ECO 12 cells added in all, 0 of them hold buffers
  ECO 31 nets changed or added, 36 more cross the new cells
  ECO routed func: worst setup 271.7 ps at capture.first_phase\[1\]$_SDFF_PN0_/D, worst hold 14.4 ps at capture.phase_step\[0\]$_SDFF_PN1_/SI
  ECO routed shift: worst setup 9382.7 ps at capture.first_phase\[1\]$_SDFF_PN0_/D, worst hold 14.4 ps at capture.phase_step\[0\]$_SDFF_PN1_/SI

The 28 timed endpoints are the step and first phase registers' data and
scan inputs and the correlator registers that the moved loads reach. No
endpoint came under the 10 ps hold margin, so no hold buffer was added. The
detailed route converged in four passes (210, 8, 3, 0 violations) and took
1,705 s of the stage's 1,757 s, at 28 GB at the peak. The four step
registers went to chain 17, which is now 1,177 flops long (1,173 in
release 1.1).

.. image:: roach_tsc/phase_step_region.png
   :alt: The phase step ECO region: the four step registers (blue), the eight logic cells (red) and the 67 rerouted nets' wires by layer, over the old cells (run make-signoff-13)

Sign-off gave SIGNOFF PASS with 30 checks on the mended top (``make
phase-step-signoff``, part of make-signoff-13, lock compared). equiv and rtl
proved the mended top equal to the synthesized mended netlist and to the
patched RTL, frozen passed with the four step registers as the only
clock-tree additions, and goals measured the change::

  PASS  frozen       7 of 7 items passed, 172 s
          note: clock_tree: frozen.except allows 4 changes
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS roach_tsc-phase-step: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals were set before the run (at most 40 cells added and 400 nets
rerouted). The run added 12 cells, removed, resized and moved none, and
rerouted 69 nets, 2 more than the 67 whose wires the stage destroyed.

=================================  ==================  ===================
Figure                             release 1.1         mended top
=================================  ==================  ===================
setup func SS, TT, FF              +5.1, +163.1,       +4.3, +163.5,
                                   +232.9 ps           +232.0 ps
setup shift SS                     +7.19 ns            +7.19 ns
hold SS, TT, FF (both modes)       +17.0, +11.2,       +17.0, +11.2,
                                   +6.3 ps             +6.3 ps
insertion at SS, skew at SS        562.0, 35.0 ps      562.0, 35.0 ps
port registers (SS, FF)            20.3, 14.6 ps       20.3, 14.6 ps
sign-off's port skew               27.8 ps             27.8 ps
IR drop top VDD, VSS               2.27%, 2.12%        2.27%, 2.12%
power (TT, workload)               255.17 mW           255.17 mW
placed cells of the top            29,398              29,410
registers of the top               3,582 scan flops    3,586 scan flops
chain 17                           1,173 flops         1,177 flops
DRC (372 of 1,860 windows), LVS    0, clean            0, clean
=================================  ==================  ===================

The release 1.1 column is run make-signoff-11, and its setup slack at SS
was timed again on make-signoff-13's rebuild of the same layout (``signoff
run signoff/roach_tsc_lane_hold.toml --only parasitics,slack``): +5.1 ps on
the same path, ``cap_a[3]`` to ``capture.remainder[0]``. None of that path's
cells or nets was rerouted. The inverter after ``cap_a[3]`` now drives 7.18
fF instead of 7.06 fF, coupling from rerouted wires beside its net, which
adds 0.6 of the 0.8 ps.

The netlist simulations passed on the mended top: 20 chains shift with 0
errors, the reset leaves no control output unknown, and the latency is 12
cycles on every lane. Flat timing, the clock check, SLVT share (top 3.79%),
outline, bank slices, summed IR drop and the views' check passed.

Sign-off's DRC draw covers 372 of the 1,860 windows and was not aimed at
the ECO region, yet ``make phase-step-drc-windows`` finds every added cell
in it::

  WINDOWS change 3 in draw roach_tsc_phase_step: 12 of 12 changed cells in 6 of 372 windows (window3, window7, window9, window15, window30, window43)
  WINDOWS PASS: change 3: 12 of 12 changed cells lie in a window of the 1 draw

What was not checked
--------------------

- The rerouted wires outside those six windows were not judged by DRC
  beyond the router's own check (0 violations).

- The phase run does not cover a pass after a capture that was stopped after
  its selection ended, where CAP_FIRST_J names the stopped capture, nor TAPS
  3.
- ID still reads 0x54530115, so software cannot tell the mended top from
  release 1.1's by ID.
- The ten bench runs take about 60 s together, over the 40 s that the bench
  check advises for gate simulation and mutants.
