Verification runs
=================

Benches
-------

Both benches were run by ``signoff run CONFIG --only lock,design,bench``. The
tile bench has 8 runs (latency, random, ties, saturate, swap, config, reset,
run) and the top bench 8 runs (workload, datapath, ahb, reset_random, loop,
reset_dac, reset_ahb, reset_both). Every run ends in BENCH PASS. The top's
workload run gives the figures below.

==========================  ============  ========
Figure                      Limit         Measured
==========================  ============  ========
bench_samples_per_cycle     at least 16   16
bench_latency_cycles        at most 17    12
bench_correlation_cycles    at most 1024  1024
==========================  ============  ========

The RTL of the top simulates at about 2,000 compute cycles per second in
Verilator. The loop run needs two captures of 4,096 pairs and cannot be made
shorter. The table gives the simulated time of each top run and its wall time
in Verilator, from the bench before and after the coverage and mutant cases
below. Both benches were run at the same time with ``-j 2`` each on a machine
with a load of about 16 on 15 cores, so the wall times vary by about 20% from
run to run, and the simulated time is the figure to compare.

============  ==============  ==============  ==============  ==============
Run           Simulated       Simulated       Wall time       Wall time
              before (us)     after (us)      before (s)      after (s)
============  ==============  ==============  ==============  ==============
workload      12              16              7.4             8.0
datapath      9               9               5.2             4.3
ahb           9               9               5.1             4.1
reset_random  6               6               3.6             3.6
loop          16              16              9.1             7.2
reset_dac     5               5               2.9             2.7
reset_ahb     3               3               1.8             1.8
reset_both    5               5               2.4             2.5
total         65              69              37.6            34.3
============  ==============  ==============  ==============  ==============

In a separate run with ``-j 4`` under the same load, the 8 runs took 40.5 s
together, and the bench check noted that over 40 s makes gatesim and mutants
slow. On an idle machine the added 4 us of simulated time cost about 2 s.

Coverage
--------

``signoff run CONFIG --only coverage`` counts the lines and branches of the
RTL that all runs of a bench reach together, and each level needs 90% of both.
The tile bench already reached every line and branch of the tile. The top
bench missed the clamp of the LMS update, a capture whose first candidate is
already far enough ahead, and two branches that no input can reach.

=====  ==================  ==================  ==================  ==================
Level  Lines before        Lines after         Branches before     Branches after
=====  ==================  ==================  ==================  ==================
tile   100%                100%                100%                100%
top    98.97% (959/969)    99.79% (967/969)    98.44% (379/385)    99.48% (383/385)
=====  ==================  ==================  ==================  ==================

No run was added. Three steps were added to existing runs, each checked
against the specification.

* The workload run ends with a third update. Lanes whose accumulator is
  positive start at 500 or 411 and lanes whose accumulator is negative at
  -500 or -412, and a step of 100 with a threshold of 0 moves them past
  both ends of the range or exactly onto them. The bench expects the result
  clamped to [-512, 511].
* The ahb run starts a capture with CAP_A at 255, reads CAP_FIRST_J and
  stops the capture. With so large an A the j_first rule is met at t = 0,
  and the bench fails if the rule needed another round, so the case keeps
  testing what it was written for.
* The workload run rewrites 13 observation words through the memory window
  and runs a second pass. The bench recomputes every accumulator from the
  rewritten sets.

These branches are still not reached, and no exclusion was written, because
the figures pass without one.

==============================  ==================================================
Branch                          Reason
==============================  ==================================================
capture_unit.sv:264, default    The state register takes only the nine codes that
                                the case names, so no input leads to the default.
cdc_handshake.sv:157, else      The compute half leaves WAIT_IDLE as soon as the
                                synchronized request is low. The fabric half
                                drops the request at the first fab_clk edge of
                                ``ahb_hresetn``, and a reset of the minimum length
                                lasts longer than the request synchronizer, so the
                                request is always low when the reset ends.
==============================  ==================================================

Both levels pass ``signoff run CONFIG --only lock,design,bench,coverage``,
and CI now runs coverage at both levels. The tile's coverage took 68 s with
``-j 2`` and the top's 252 s with ``-j 4`` under the load given above.

Mutants
-------

``signoff run CONFIG --only mutants`` draws 30 mutants over all modules and
20 more in control logic.

========  =========================  ==========================  ==========================
Level     Bench                      All modules                 Control logic
========  =========================  ==========================  ==========================
tile      first bench                caught (survivor: a          passed
                                     shadow loading with
                                     cfg_write low)
tile      config run walks every     30 of 30                    20 of 20
          address with cfg_write
          low
top       first bench                24 of 30 (80%, below 85%)   passed
top       odd first phase,           27 of 30 (90%)              18 of 20 (90%)
          threshold with bit 4,
          Horner carry boundaries
          on every lane
top       pass over rewritten        27 of 30 (90%)              19 of 20 (95%)
          observations
top       reset_dac checks that an   28 of 30 (93%)              19 of 20 (95%)
          answer already given
          stays
========  =========================  ==========================  ==========================

The last top row comes from ``signoff run signoff/roach_tsc.toml --only
mutants -j 4``, which took 1,109 s. Two mutants of the draw over all modules
were proved equivalent and redrawn, and one control mutant was set aside by
the rule for RAM pins and redrawn.

The mutant that the new pass catches inverted bit 8 of the addend of phase
8's accumulator in the correlator (correlator.sv line 226). Each term then
adds 256 too much or too little, so the error is 256 times the accumulator
and vanishes in 10 bits whenever the accumulator is a multiple of four. The
workload pass leaves phase 8 at -76, and in the loop passes lane 8 has no skew
and phase 8 stays at 0, so every checked pass of the old bench hid it. The
rewritten observations make every
accumulator odd, and the workload run now fails with the mutant in place.

Survivors of run make-signoff-6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run make-signoff-6 left four top mutants alive. The reset_dac run now
catches one of them. The other three can't change any output of the block
under the SRAM model and the inputs that the specification allows, so they
are weaknesses of the mutant check, and no test can catch them.

The caught mutant inverts ``state == BUSY`` in the refusal condition of the
register crossing (cdc_handshake.sv line 193). A compute reset then turns
an answer that the compute side has already given, but that the slave has
not yet seen, into ERROR. The specification rules this out. The error
register of the crossing loads only for a new transfer (Roach-TSC
specification, Clocks, resets and modes), and a transfer that the compute
side had already answered ends with OKAY (Roach-TSC interface, Resets).

The reset_dac run sweeps the compute reset over a CAP_N0 transfer in steps
of two compute cycles. For each trial the bench now works out the latest
time at which the answer can have left the compute side. The slave acts on
the answer one ``fab_clk`` edge before an OKAY ends and two edges before an
ERROR ends, and the acknowledge passes at least two ``fab_clk`` flops on
the way. An ERROR whose compute reset fell after that time fails the run.

======  ==========================  =============  ===============
Offset  Reset fall against the      Unchanged RTL  With the mutant
        answer's latest departure
======  ==========================  =============  ===============
18      121 ps before               OKAY           ERROR
20      1,657 ps after              OKAY           ERROR, fails
22      3,455 ps after              OKAY           ERROR, fails
24      5,233 ps after              OKAY           ERROR, fails
26      7,031 ps after              OKAY           OKAY
======  ==========================  =============  ===============

With the mutant applied to a copy of the RTL, the reset_dac run ends with
BENCH FAIL after three errors, and every run passes on the unchanged RTL.
``signoff run signoff/roach_tsc.toml --only bench,mutants -j 4`` then
passed both checks in 841 s for the mutants. 28 of the 30 mutants drawn
over all modules and 19 of the 20 control mutants were caught, where
make-signoff-6 had 27 and 19. The check adds no simulated time, and the
eight runs took 20.9 s together in the bench check.

The three remaining survivors are listed below. Each was applied to a copy
of the RTL, the first two to every instance at once (all eight memories, and
the stage 1 gate of every tile), and every run still passed.

========================================  ==============================================
Survivor                                  Reason it changes no output
========================================  ==============================================
capture_memory.sv:39, read-data register  For a read in cycle t, the register loads the
of memory 5 loading in every cycle        macro's output at the end of cycle t + 2 with
                                          or without the mutant, and holds it in cycle
                                          t + 3. The correlator and the memory window
                                          take the word only in that cycle of their own
                                          read. Between those cycles the mutant only
                                          loads words that no reader takes.
clock_gate.sv:14, the stage 1 gate of     The tile reset is the compute reset one cycle
tile 14 not opened by reset               later. CTRL.run drives the tile's run input,
                                          which is the gate's enable, and is 1 from the
                                          first edge of the compute reset. At every
                                          edge of the tile reset the gate is therefore
                                          open anyway, for any reset length and any
                                          earlier value of CTRL.run.
cdc_handshake.sv:110, held write data     The fabric side loads the register at the
loading in every ``fab_clk`` cycle        ``fab_clk`` edge that raises a request. The
                                          compute side copies it into the sequencer at
                                          the third ``dac_clk`` edge after that, at most
                                          2.7 ns later and so before the next
                                          ``fab_clk`` edge, or never takes the request.
                                          The copy is the same with or without the
                                          mutant, and only the sequencer's copy is
                                          used after that edge.
========================================  ==============================================

The second is masked by the top's reset of CTRL.run, and a tile on its own,
with run held low through its reset, would show it. The third would show
only with a ``dac_clk`` far slower than specified together with an
``ahb_hresetn`` during the write, because otherwise the master holds
``ahb_hwdata`` through the wait states.

Flow gate
---------

``make tile-gate`` reads each mode's constraints on the placed tile and fails
on a constraint that names or matches nothing, on unconstrained endpoints (in
functional mode), on an unconnected supply pin, on an illegal macro and on a
failed ``check_placement``. It was seen to fail on a copy of the functional
SDC with one false path from a port that does not exist::

  GATE FAIL (a constraint names an object that does not exist): [WARNING STA-0366] port 'no_such_port' not found.
  GATE FAIL (a constraint matches nothing): [WARNING STA-0471] no valid objects specified for -from.
  GATE FAIL: 2 problems in /tmp/gate_bad.log

In shift mode the endpoint check is not run, because OpenSTA passes no edge
through an ICG whose test enable is held at 1, so every gated flop reads as
unclocked there. The sign-off command times those registers itself.

Continuous integration
----------------------

A clean clone ran ``bash .ci/run`` in 24 minutes, with all steps passing.
The top's mutants take about 15.5 minutes of it on 8 cores, so the run is
above the 20 minutes aimed at. Coverage has since joined the bench step at
both levels, which adds its own instrumented build and one more pass over
every run. From the coverage runs above this is estimated at 4 to 6 minutes
more, so CI was estimated at 28 to 30 minutes. A clean clone with coverage in
the bench step and the early top check on its own tile views then ran
``bash .ci/run`` in 27 minutes, with every step passing, on a machine also
routing the top on 10 threads. The handshake proof (``make -C tests/cdc prove``, about
30 minutes) is not part of it. On commit 5edd187 a clean clone ran
``.ci/run`` with an empty ``HOME`` in 853 s (14 minutes), every step
passing, on an otherwise idle machine. On commit 7ce90fa, which holds the
records of run make-signoff-5, a clean clone ran it the same way in 877 s,
every step passing, on an idle machine. On commit c863a4b, which holds the
records of run exp-clock3, a clean clone ran it the same way in 811 s,
every step passing, on an idle machine. On commit e6597dc, after the tile
bench gained its workload run and the model its sample tool, a clean clone
ran it in 2,349 s with every step passing, beside two DRC runs and a
release sign-off of the top (load 17 to 23 on 15 cores), so that time says
little about the 20 minutes aimed at. Its ``lock`` check read N/A, as the
clone had no shared lock beside it.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The clock tree,
routing and sign-off runs of both levels called for no RTL change: every
fix so far was in the flow (broadcast trees, per-tile copies of the
control registers, the clock tree script, port buffers) or in the
constraints. After freeze an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason.
