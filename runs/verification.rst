Verification runs
=================

Benches
-------

Both benches were run by ``signoff run CONFIG --only lock,design,bench``. The
tile bench has 8 runs (latency, random, ties, saturate, swap, config, reset,
run) and the top bench 8 runs (workload, datapath, ahb, reset_random, loop,
reset_dac, reset_ahb, reset_both). Every run ends in BENCH PASS. The top's
workload run gives the figures below.

==========================  ===========  ========
Figure                      Limit        Measured
==========================  ===========  ========
bench_samples_per_cycle     at least 16  16
bench_latency_cycles        at most 17   12
bench_correlation_cycles    at most 1024 1024
==========================  ===========  ========

The RTL of the top simulates at about 2,000 compute cycles per second in
Verilator, so the top's 8 runs take about 34 s together, above the 25 s that
was aimed at. The loop run needs two captures of 4,096 pairs and cannot be
made shorter.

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
top       odd first phase, threshold 27 of 30 (90%)              18 of 20 (90%)
          with bit 4, Horner carry
          boundaries on every lane
========  =========================  ==========================  ==========================

The top's remaining survivors have no test yet and are listed here.

* The crossing's refusal condition during a compute reset, with the busy
  state inverted.
* An SRAM wrapper whose read-data register also loads on write and idle
  cycles.
* A clock gate of tile 14 that does not open during reset. The tile's run
  input is itself reset to 1 within the reset, so the gate opens anyway and
  no bench case has shown a difference.
* The fabric half loading its held write data on a read as well, which the
  compute side never uses on a read.
* Bit 8 of the sign extension in the decrement of phase 8's accumulator in
  the correlator. Why no run sees it has not been analysed.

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
above the 20 minutes aimed at. The handshake proof (``make -C tests/cdc prove``, about
30 minutes) is not part of it.
