Netlist simulations
===================

Three checks of the project's own simulate the gate-level netlists. A scan
shift flushes a pseudo-random pattern through every chain of each level. A
four-state reset simulation of the top shows that no control output is
unknown after reset. An impulse simulation of the top measures the latency
from ``sample_data`` to ``dac_data`` on every lane. This record gives how you
run them, what they found on the placed netlists, and how each one fails on a
damaged netlist.

Running the checks
------------------

The targets are in ``mk/simulation.mk``. Each reads its netlists from make
variables, so you can point it at any netlist of the two levels.

==================  ==========================================  =========
Target              What it does                                Simulator
==================  ==========================================  =========
check-scan-tile     scan shift through the tile's chain         Verilator
check-scan-top      scan shift through the top's 20 chains      Verilator
check-xprop         four-state reset simulation of the top      Icarus
check-latency       impulse per lane through the top            Icarus
sim-checks          the four checks above
check-reset-rtl     xprop and latency benches on the RTL        Icarus
sim-checks-damaged  each check on a damaged netlist or scan
                    stimulus, which passes only if every
                    check fails
==================  ==========================================  =========

================  ==============================  ==========================
Variable          Default                         Meaning
================  ==============================  ==========================
SIM_TILE_NETLIST  build/farrow_tile/6_final.v     tile netlist
SIM_TOP_NETLIST   build/roach_tsc/6_final.v       top netlist, read with the
                                                  tile netlist
SIM_BUILD         build/netlist_sims              work folders and logs
SIM_THREADS       4                               Verilator build jobs
================  ==============================  ==========================

A missing netlist, tool or cell model fails the check. Logs go to
``build/netlist_sims/logs`` and each check's work files to its own folder
under ``build/netlist_sims``. Use ``make -k sim-checks`` while the top's
chains 16 to 19 are still unstitched, because ``check-scan-top`` fails until
they are.

The routed netlists did not exist yet, so every run below used netlists
written from the placed databases in a scratch OpenROAD session::

    read_db build/farrow_tile/5_place.odb
    write_verilog build/netlist_sims/tile_place.v

    read_db build/roach_tsc/5_place.odb
    write_verilog build/netlist_sims/top_place.v

    make -k sim-checks check-reset-rtl \
      SIM_TILE_NETLIST=build/netlist_sims/tile_place.v \
      SIM_TOP_NETLIST=build/netlist_sims/top_place.v

How the simulations are built
-----------------------------

The kit's Verilog models under ``$FLOW_HOME/platforms/asap7/verilog/stdcell``
are read in place. They cover only the RVT cells, while the netlists use LVT
and a few SLVT cells. ``tests/netlist/cell_wrappers.py`` therefore writes, into
the build folder, one wrapper for every LVT or SLVT cell in the netlists around
the RVT model of the same function. The clock gate ``ICGx1_ASAP7_75t_L`` uses
the project's own model, ``tb/models/ICGx1_ASAP7_75t_L.v``, instead.

Each flop output passes through a nonblocking assignment in its wrapper. The
clock trees have no delay in these simulations, and without that step a flop
whose clock passes through more buffers and gates caught its neighbour's new
value in the same edge. The tile's scan shift then gave 669 errors in 1,303
bits with all links correct.

``tests/netlist/sim_netlist.py`` writes the copy that is simulated. It leaves
out tap, filler and decap cells, which have no pins, and renames 323 buffer
instances of the placed top whose names equal the name of a net. Verilog
forbids that, and Icarus stops on it
(``error: '_06140__tree0_0' has already been declared in this scope``).
The buffers come from the top's reset fanout trees.

The scan check traces every chain with ``tests/netlist/scan_chains.py``,
through buffers and inverters, and through the tile macro by the tile's own
trace. It fails on a broken or forked chain, on a chain that ends at the
wrong output, on a scan flop or tile that is on no chain, and on a chain
whose flops trace back to more than one clock port or to anything other than
an input port. The bench ``tests/netlist/scan_tb.sv``
then shifts for the longest chain plus a pattern 64 bits longer than it, with
``scan_en`` and ``test_mode`` at 1 at every clock edge and both clocks at
100 MHz, and compares
every pattern bit at each ``scan_out`` against the traced length and
inversion parity. The top is built with the tile as a separate Verilator
block, because a flat build of all sixteen tiles had not left Verilator's own
optimization after more than ten minutes.

The reset bench ``tests/netlist/reset_tb.sv`` runs in Icarus with every flop,
latch and SRAM word at X at the start. It applies both resets together at the
minimum lengths of the interface description, releasing ``ahb_hresetn`` on a
``fab_clk`` edge after 2 fabric and 3 compute edges and ``dac_rst_n`` after 3
fabric and 4 compute edges. With the 4 ns fabric clock the compute reset then
lasts 14 compute edges. It goes on with a read of ID, twenty sample words,
``dac_rst_n`` alone, a read of CTRL, ``ahb_hresetn`` alone and another read of
CTRL. The control outputs are sampled at both edges of ``fab_clk`` from the
first release to the end.

==============  =========  ===================================================
Output          Class      Reason
==============  =========  ===================================================
ahb_hreadyout   control    ends every AHB-Lite data phase, and the interface
                           holds it high while ``ahb_hresetn`` is low
ahb_hresp       control    the AHB-Lite response, which a master acts on
dac_data        data       sub-DAC samples, reported only
ahb_hrdata      data       read data, reported only
scan_out        data       scan test only, reported only
==============  =========  ===================================================

The interface has no valid or status output on the DAC side, so these two are
the only control outputs.

The latency check uses the reset state, in which every tile holds the nominal
coefficients with d = 0 and so returns x(n - c) exactly, with c = 2 for 5 taps.
After reset the bench sends sixteen words with one impulse each, in lane k of
word k, each with its own height. An impulse in input lane k leaves on output
lane (k + 2) mod 16, one word later when it wraps. The latency of an output
lane counts the edges from the input word that carries its own sample index
to the first edge at which ``dac_data`` shows the impulse, as the RTL bench
counts it. The check fails if a lane receives no impulse, any other nonzero
or unknown sample appears, the lanes differ, or the latency exceeds 17.

Results on the placed netlists
------------------------------

==============  ======================  ==================================================
Check           Netlist                 Result
==============  ======================  ==================================================
scan-tile       tile, placed            PASS. 1 chain of 1,239 flops, odd parity, dac_clk,
                                        1,303 bits compared, 0 errors
scan-top        top and tile, placed    FAIL as expected. Chains 0 to 15 pass with 1,239
                                        flops each, 1,303 bits compared and 0 errors each.
                                        Chains 16 to 19 are not stitched
xprop           top and tile, placed    PASS. 106 samples of both control outputs, 0
                                        unknown. dac_data, ahb_hrdata and scan_out have 0
                                        unknown bits after reset
latency         top and tile, placed    PASS. 12 cycles on all 16 lanes
xprop           RTL                     PASS, 0 unknown control samples
latency         RTL                     PASS. 12 cycles on all 16 lanes
==============  ======================  ==================================================

The top's chains 16 to 19 fail because each of the top's 3,311 scan flops
still has its scan input looped to its own output, and ``scan_out[16]`` to
``scan_out[19]`` are tied low. The tracer reports::

    scan_chains: FAIL, chain 16 is broken: the chain input reaches no scan input or scan output
    scan_chains: FAIL, 3311 scan flops of roach_tsc are on no chain (first \access_address[10]$_DFFE_PP_)

The reads of ID returned 0x54530105 and the reads of CTRL 0x00000001 with
OKAY after 3 or 4 wait states, on the netlist and on the RTL.

Damaged netlists
----------------

``make sim-checks-damaged`` damages a copy of the netlist and passes only if
the check then fails. All five runs failed as they must.

==========  ==============================================  ===============================================
Check       Damage                                          Outcome
==========  ==============================================  ===============================================
scan-tile   SE of one tile flop tied low                    trace passes, shift has 679 errors in 1,303 bits
scan-tile   SI of the same flop cut and tied low            chain broken after 152 flops, 1,087 flops on no
                                                            chain
scan-top    SE of one tile flop tied low                    chains 0 to 15 each have 617 to 675 errors
xprop       ahb_hresp driven from a flop without reset      106 of 106 control samples unknown
latency     one extra register on lane 5 of dac_data        lane 5 has 13 cycles, the other lanes 12
==========  ==============================================  ===============================================

The damaged flop is ``\coefficient_branch[2].tap[3].shadow[4]$_DFF_P_``. Some
lines from the runs::

    scan:     0    1239       1      1303     679  0
    scan: FAIL, 1 of 1 chains
    xprop: FAIL at 17000 ps, fabric edge 4: ahb_hreadyout=1 ahb_hresp=x
    latency:    5           3          58           70      13
    latency: FAIL, the lanes do not share one latency

Times
-----

The times are wall-clock on a shared machine with at most four build jobs,
from the ``make -k sim-checks`` run above. Preparation covers the simulation
copy, the chain trace and the cell wrappers.

==========  ============  ====================  ===========  =====
Check       Preparation   Build or compile      Simulation   Total
==========  ============  ====================  ===========  =====
scan-tile   4 s           45 s (Verilator)      0.4 s        50 s
scan-top    9 s           166 s (Verilator)     29 s         204 s
xprop       6 s           140 s (Icarus)        99 s         245 s
latency     5 s           reused from xprop     97 s         103 s
==========  ============  ====================  ===========  =====

``check-xprop`` and ``check-latency`` share one Icarus program. Run alone,
``check-latency`` compiled it in 133 s and took 236 s in all. Most of each
Icarus run is the loading of the 680 MB program. A build is skipped when its
inputs have not changed. The RTL runs take 54 s to compile and 35 s and 25 s
to simulate.

What these checks do not cover
------------------------------

* No routed netlist has been simulated yet, and the top's chains 16 to 19
  cannot pass until scan stitching runs at the top.
* The LVT and SLVT cells are simulated with the RVT models of the same
  function, because the kit ships no other Verilog views.
* The simulations have no delays. The scan shift runs in Verilator and so has
  two states, and an unknown value in a chain would not be seen there.
* The reset bench starts from all X with one phase relation between the two
  clocks. It does not apply the resets in each cycle of a transfer between
  the clocks.
* The clock check follows a flop's clock through buffers, inverters and clock
  gates only. A clock that passes any other cell is reported by that cell's
  name and fails the check.
* The latency check relies on the nominal reset coefficients giving an exact
  delay of c samples. A wrong reset set would show as unexpected samples and
  fail the check, not measure a latency.

Top after its clock tree
------------------------

The three top checks were run again on the top's netlist after its clock
tree (written from ``build/roach_tsc/6_cts.odb`` with the chains 16 to 19
stitched), with the routed tile's final netlist::

  make check-scan-top check-xprop check-latency SIM_TOP_NETLIST=build/scratch_sim/roach_tsc_6_cts.v

==============  ==========================================================  ======
Check           Result                                                      Time
==============  ==========================================================  ======
scan shift      PASS, 20 chains, 1,303 bits each, 0 errors (chains 16 to    314 s
                18: 1,157, 1,157 and 1,158 flops; chain 19: 94)
four-state      PASS, ahb_hreadyout and ahb_hresp known at 106 fabric       
                edges, no unknown output bit after reset
latency         PASS, 12 cycles on every lane                               97 s
==============  ==========================================================  ======

The final routed top netlist has not been simulated yet.

Scan mode protocol
------------------

The functional constraints time the paths from ``scan_en`` and ``test_mode``
with a maximum delay of four compute periods and no hold check. That rests on
the tester rule in the interface description: the two inputs change only while
``dac_clk`` and ``fab_clk`` are stopped, and the clocks start again no sooner
than 3,556 ps after the last change. The scan bench now drives both inputs
itself, and a monitor, ``tests/netlist/scan_protocol.sv``, holds the bench to
that rule. The tile bench has one monitor on ``dac_clk`` and the top bench one
on each clock.

A clock counts as running while its last edge, rising or falling, lies less
than half a shift period (5,000 ps) back. The monitor counts an error when
either input changes while its clock runs, and when the first rising edge of
its clock after a change comes less than 3,556 ps after that change. It also
counts the changes and first rising edges it has checked, and the bench fails
if those counts differ from the ones it made, so a monitor that misses an
event fails the run as well. Each error is printed with its time and fails
the run.

The bench stops its clocks low, a full period after their last rising edge,
and restarts them with a rising edge. With a pattern of 1,303 bits it takes
these steps.

==================  ==========================================================
Shift cycle         Step
==================  ==========================================================
before cycle 0      With the clocks stopped, it raises ``scan_en`` and
                    ``test_mode`` at 1,000 ps and starts the clocks 3,556 ps
                    later.
before cycle 651    Half the pattern is in the chains. It stops the clocks,
                    drops ``scan_en`` to 0, waits 3,556 ps, raises it to 1,
                    waits 3,556 ps and restarts the clocks.
before cycle 1,890  Half the pattern has come out. It does the same with
                    ``test_mode``.
==================  ==========================================================

Both waits equal the bound exactly, so each restart edge lies on the limit
that the monitor allows. No clock edge sees either input at 0, so the flush
comparison must stay bit-exact across both pauses.

``--damage scan-enable-protocol`` changes the bench's own stimulus and leaves
the netlist as it is. In the ``scan_en`` pause the bench restarts the clocks
889 ps after ``scan_en`` returns to 1. At cycle 751 it drops ``scan_en`` for
1,000 ps, starting 1,000 ps after a rising edge with the clocks running. No
edge sees ``scan_en`` at 0, so only the monitor can fail the run.
``run_check.py`` passes this damage item only if the run fails and the log
holds a protocol error. ``make sim-checks-damaged`` runs it on the tile as its
sixth item.

The runs used these commands on a shared machine, with the times below in
wall-clock seconds::

    make check-scan-tile SIM_BUILD=build/netlist_sims_protocol SIM_THREADS=3
    make check-scan-top SIM_BUILD=build/netlist_sims_protocol SIM_THREADS=3 \
      SIM_TOP_NETLIST=build/scratch_sim/roach_tsc_6_cts.v
    make sim-checks-damaged SIM_BUILD=build/netlist_sims_protocol SIM_THREADS=3 \
      SIM_DAMAGE=scan-tile:scan-enable-protocol

==========  =========================================  ==========================================  =====  =====
Check       Netlists                                   Result                                      Build  Total
==========  =========================================  ==========================================  =====  =====
scan-tile   routed tile,                               PASS. 1,303 bits compared, 0 errors.        147 s  156 s
            ``build/farrow_tile/6_final.v``            6 changes and 3 first rising edges
                                                       checked on ``dac_clk``, 0 protocol errors
scan-top    top after its clock tree,                  PASS. 20 chains, 1,303 bits each, 0         250 s  292 s
            ``build/scratch_sim/roach_tsc_6_cts.v``,   errors. 6 changes and 3 first rising
            with the routed tile                       edges checked on each of ``dac_clk``
                                                       and ``fab_clk``, 0 protocol errors
scan-tile   routed tile, with the damage               FAIL, as it must. 3 protocol errors, 0      122 s  129 s
            ``scan-enable-protocol``                   errors in 1,303 bits
==========  =========================================  ==========================================  =====  =====

The shift simulations took 2 s on the tile and 30 s on the top. The damaged
run reported these lines::

    scan: protocol error at 6519001 ps, dac_clk rose 889 ps after scan_en changed, less than 3556 ps
    scan: protocol error at 7520001 ps, scan_en went to 0 while dac_clk runs, 1000 ps after its last edge
    scan: protocol error at 7521001 ps, scan_en went to 1 while dac_clk runs, 2000 ps after its last edge
    scan: protocol on dac_clk: 8 changes and 4 first rising edges checked, 3 errors
    scan: FAIL, 0 of 1 chains, 3 protocol problems

Two copies of the tile bench in the build folder, not part of the checks,
show what the flush comparison sees when the pause itself goes wrong. Each
gave one extra rising edge in its pause, 3,556 ps after the change, so the
monitor allowed it. With ``scan_en`` at 0 the flops captured their functional
inputs and the flush found 344 errors in 1,303 bits. With ``test_mode`` at 0
the flush found 0 errors, because every clock gate of the tile was closed at
that edge and no flop of the chain moved. In this state of the tile the
flush cannot notice an extra edge while ``test_mode`` is 0.

The monitor checks the bench's stimulus, not the netlist. The simulations
have no delays, so the netlist would shift correctly after any wait, and the
3,556 ps figure rests on the interface rule and the constraints, not on
anything the simulation can show. No capture cycle, with ``scan_en`` at 0 and
the clocks running, is simulated. The monitor's half period assumes the 10 ns
shift clock, and it skips time 0, where Verilator reports the initial values
as changes.

Final routed netlists
---------------------

``make sim-checks SIM_THREADS=2`` ran on the final netlists of both levels
(``build/farrow_tile/6_final.v`` and ``build/roach_tsc/6_final.v`` of run
``top-route-3``, written from the routed top database without the ECO stage).

===========  ==============================================  ======
Check        Result                                          Total
===========  ==============================================  ======
scan-tile    PASS, 1 chain of 1,239 flops, 0 errors,         190 s
             scan mode protocol kept
scan-top     PASS, 20 chains (23,390 scan flops, 3,566 of    436 s
             them the top's), 0 errors, protocol kept
xprop        PASS, no control output unknown after reset     229 s
latency      PASS, 12 cycles on every lane                   99 s
===========  ==============================================  ======

The Verilator builds took most of each run. The machine was shared with
sign-off and layout checks at the time.

Final netlists of run top-route-4
---------------------------------

``make sim-checks SIM_THREADS=2`` ran again on the final netlists of run
``top-route-4`` (``build/roach_tsc/6_final.v``, written from the
threshold-voltage ECO's database, with the tile's unchanged final netlist),
while the top's sign-off ran on the same machine.

===========  ==============================================  ======
Check        Result                                          Total
===========  ==============================================  ======
scan-tile    PASS, 1 chain of 1,239 flops, 0 errors,         8 s
             scan mode protocol kept
scan-top     PASS, 20 chains (23,390 scan flops, 3,566 of    516 s
             them the top's), 0 errors, protocol kept
xprop        PASS, no control output unknown after reset     303 s
latency      PASS, 12 cycles on every lane                   127 s
===========  ==============================================  ======

The tile check reused its Verilator model from the earlier run, since the
tile's netlist did not change. Chains 16 to 18 hold 1,157, 1,157 and 1,158
flops and chain 19 94, as stitched after placement with the output
registers beside their ports.

Final netlists of runs make-signoff-1 and make-signoff-2
--------------------------------------------------------

``make sim-checks SIM_THREADS=4`` ran inside each ``make signoff``, beside
the top's sign-off, on that run's final netlists. Both runs gave the same
results; the times below are make-signoff-2's.

===========  ==============================================  ======
Check        Result                                          Total
===========  ==============================================  ======
scan-tile    PASS, 1 chain of 1,239 flops, 0 errors,         4 s
             scan mode protocol kept
scan-top     PASS, 20 chains (23,390 scan flops, 3,566 of    162 s
             them the top's), 0 errors, protocol kept
xprop        PASS, no control output unknown after reset     150 s
latency      PASS, 12 cycles on every lane                   59 s
===========  ==============================================  ======

Chains 16 to 19 hold 1,157, 1,157, 1,158 and 94 flops. The 1,269 buffers that
make-signoff-2's shift hold session added are in its netlist, and every
chain's bits arrive intact.

Final netlists of runs make-signoff-3 and make-signoff-5
--------------------------------------------------------

``make sim-checks SIM_THREADS=4`` ran inside each of these ``make
signoff`` runs, beside the top's sign-off, on that run's final netlists
(make-signoff-5: 351 s in all). Both gave scan-tile PASS (1 chain of 1,239
flops, 0 errors), scan-top PASS (20 chains, 0 errors, scan mode protocol
kept), xprop PASS (no control output unknown after reset) and latency PASS
(12 cycles on every lane). The 1,386 buffers of make-signoff-3's shift hold
session and the three clock buffers that make-signoff-5 swapped to SLVT
are in the netlists that were flushed.

Final netlists of run exp-clock3
--------------------------------

``make sim-checks SIM_THREADS=4`` ran beside the top's second sign-off on
run exp-clock3's final netlists (415 s): scan-tile PASS (1 chain),
scan-top PASS (20 chains, scan mode protocol kept), xprop PASS (no control
output unknown after reset) and latency PASS (12 cycles on every lane).
The netlists hold the tree stage's new pads and trims and the seven clock
buffers that the port skew pass swapped to SLVT.
