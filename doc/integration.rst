Roach-TSC integration notes
===========================

Roach-TSC is one hardened block, ``roach_tsc``, which holds sixteen
instances of the hardened Farrow tile ``farrow_tile`` and eight
``fakeram_256x64`` SRAMs. You place it as a macro with its LEF, time it with
its Liberty views, and connect its supplies at the M9 straps. This note
gives what you need for that. The ports and registers are described in the
Roach-TSC interface document, and the figures here come from the release
run named in the README.

Release 1.1 (see the README) is release 1.0's top with change 1, the lane
hold, made as an ECO: the same tiles, SRAMs, pins, outline and power grid,
with 130 cells added in the west band. Change 3 mends the correlator's phase
step on release 1.1's changed top, again as an ECO, as release 1.1.1
(run make-signoff-13, see the README). Integrate release 1.1.1's mended
top. It changes no pin, register or ID value, and what it changes for
integration is given below.

The register map is the Roach-TSC interface document as the phase step
patch leaves it (``make phase-step-src`` writes it to
``build/phase_step/src/doc/interface.rst``). It differs from release 1.0 in
two registers:

=======  ========  ======  ===================  ========================================
Address  Name      Access  Reset                Contents
=======  ========  ======  ===================  ========================================
0x0000   ID        RO      0x54530115           [7:4] revision, 1 from release 1.1
0x0030   LMS_HOLD  RW      0                    [15:0] bit k holds lane k in the update
=======  ========  ======  ===================  ========================================

Read ID[7:4] to tell the two releases apart: release 1.0 reads 0x54530105
and answers an access to 0x0030 with ERROR. LMS_HOLD can be written at any
time, in a running loop too. A write that arrives while the engine is in
the update state waits until the cycle after that update's swap, so an
update always runs on one mask. ``dac_rst_n`` clears LMS_HOLD and
``ahb_hresetn`` alone leaves it as it is.

Views
-----

``make views`` writes every view of both levels into ``build/views/`` from
the final databases, and ``make signoff`` builds them last. Nothing there is
committed.

==================================  ==========================================
File (under build/views/roach_tsc)  Contents
==================================  ==========================================
``roach_tsc.gds``                   layout, with the tiles' cells merged and
                                    the SRAMs as empty cells
``roach_tsc.lef``                   outline, pins, obstructions, and the M8
                                    and M9 supply straps as pins
``roach_tsc_SS.lib``,               timing views at SS, TT and FF, each
``roach_tsc_TT.lib``,               written from the routed, extracted top
``roach_tsc_FF.lib``                with one corner loaded
``roach_tsc.v``                     netlist for simulation and STA, without
                                    fillers, taps and decaps
``roach_tsc.lvs.v``                 netlist for LVS, with every physical cell
                                    and its supply pins
``roach_tsc.spef``                  extracted parasitics
``roach_tsc.func.sdc``,             the block's own constraints of each mode,
``roach_tsc.shift.sdc``             with the port budgets' reference
                                    registers written out
==================================  ==========================================

``make phase-step-views`` writes the same set for release 1.1.1's mended
top into ``build/views_phase_step/roach_tsc``, which is the set to
integrate, and ``make lane-hold-views`` writes release 1.1's into
``build/views_lane_hold/roach_tsc``. ``build/views/farrow_tile`` holds the same set for the tile. ASAP7 has one
set of extraction rules, so one SPEF serves all three corners. The Liberty
views are of the functional mode and carry no OCV derate. The block's SDC
derates cells and nets by 5% (10% on the SRAMs), which costs 33 to 38 ps at
SS on the ``dac_clk`` ports against the view, so keep that margin in your
own budgets.

The SRAMs have only a typical timing view, which stands in at every corner.
Every figure of the top that depends on their timing is an estimate: the
top's Liberty at all three corners, both SDC files and the top's slack. No
port path of the block starts or ends at an SRAM.

``make check-views`` compares the top's Liberty with the routed top's own
timing on 17 port arcs at SS and FF (sample and observation inputs, AHB
inputs, ``dac_data``, ``ahb_hrdata`` and ``ahb_hreadyout``) and fails beyond
5 ps. In run make-signoff-9 the largest difference was 4.5 ps, on the
clock-to-output of ``ahb_hrdata[0]``. Given the FF view against the SS
timing, the check failed on all 17 arcs (on the layout of run exp-clock3).

Placing the block
-----------------

The die is 597.456 x 304.560 um, and the core lies 4.32 um inside it on
every side.

The block routes signals on M2 to M7 and uses M1 and M2 for its rails and
M8 and M9 for its supply mesh, so nothing of yours may route over it. Every
signal pin is on the die edge:

=====  =====  ====================================================================
Edge   Layer  Pins, from the south (west edge) or from the west (north and south)
=====  =====  ====================================================================
west   M4     ``dac_clk`` (5.3 um), ``dac_rst_n``, ``obs_valid``, ``obs_data[0]`` to
              ``[63]``, ``fab_clk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_hwrite``,
              ``ahb_hready``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_haddr``,
              ``ahb_hwdata``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``,
              ``scan_en``, ``test_mode``, then ``scan_in`` and ``scan_out`` in
              turn (298.2 um)
north  M5     ``sample_data[0]`` to ``[191]`` in lane order above each tile
              column, from 101.3 to 591.8 um, ``sample_valid`` at 346.5 um
south  M5     ``dac_data[0]`` to ``[191]`` in lane order below each tile column,
              from 101.3 to 591.8 um
=====  =====  ====================================================================

The supplies are ``VDD`` and ``VSS`` on the full-height M9 straps, 1.6 um
wide at a pitch of 5.256 um, with VDD and VSS alternating. The LEF also
gives the M8 straps. The IR drop analysis feeds each rail from bumps, 16 um
pads on a 50 um checkerboard per rail with an extra column over each SRAM
column, each pad touching its rail's M9 straps at three points
(``signoff/roach_tsc.bumps.toml``, 693 VDD and 564 VSS points). Your bump
or pad plan must feed the straps at least as densely, or the drop figures
below do not hold.

Clocks
------

==========  ===========  =====================================================
Clock       Period       Entry
==========  ===========  =====================================================
dac_clk     889 ps       southwest corner, west edge at 5.3 um; a buffered
                         trunk and H-tree reach all sixteen tiles
fab_clk     4.0 ns       west edge at 105.8 um; a small tree in the west band
==========  ===========  =====================================================

The two clocks are asynchronous. The DAC retiming stage is balanced against
the insertion delay from the ``dac_clk`` pin to the tiles' registers, as
the built tree delivers it without OCV derate:

======  ===========  ===========  ===========  ============================
Corner  Earliest     Mean         Latest       Skew over all tile registers
======  ===========  ===========  ===========  ============================
SS      525.3 ps     546.7 ps     562.0 ps     35.0 ps
TT      418.9 ps     434.6 ps     444.1 ps     24.2 ps
FF      357.8 ps     370.5 ps     377.9 ps     19.1 ps
======  ===========  ===========  ===========  ============================

The budget at SS is 595 ps to the latest tile register. With the SDC's 5%
late derate the latest arrival at SS reads 590.1 ps. The skew column is
taken on the mean of each register's early and late arrival, as
``make check-clock`` reports it (run make-signoff-9).

The port registers of both levels lie within 30 ps of their common mean
at SS and FF: 20.3 ps at SS and 14.5 ps at FF (run make-signoff-9). The
block's threshold-voltage stage holds the top's port registers within
20 ps of that mean after routing, by SLVT swaps on their branches' own pad
and tree buffers, since the tree stage matches them on placement estimates.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's port
registers, which the SDC takes as the arrival at the register nearest that
mean. An input delay is the time after that clock edge at which the data
reaches the pin. An output delay is the time that your logic needs after
the pin.

==============================  =========  ===========  ==========  ==========
Interface                       Clock      Direction    Max         Min
==============================  =========  ===========  ==========  ==========
``sample_data``,                dac_clk    input        356 ps      0
``sample_valid``
``obs_data``, ``obs_valid``     dac_clk    input        445 ps      0
``dac_data``                    dac_clk    output       400 ps      0
AHB inputs                      fab_clk    input        1,800 ps    0
AHB outputs                     fab_clk    output       1,800 ps    0
==============================  =========  ===========  ==========  ==========

``dac_rst_n`` is asynchronous at the pin, and one compute cycle (889 ps)
bounds its path to its synchronizer. The SDC drives every input with a
``BUFx4`` and loads every output with 4 fF.

Resets
------

``dac_rst_n`` resets the compute domain and ``ahb_hresetn`` the fabric
domain, each through a two-flop synchronizer. Hold ``dac_rst_n`` low for at
least 4 rising edges of ``dac_clk`` and 3 of ``fab_clk``, and
``ahb_hresetn`` for at least 3 of ``dac_clk`` and 2 of ``fab_clk``.

* ``dac_rst_n`` alone clears every compute-domain register, tile and clock
  gate. ``dac_data`` is 0 from the third edge after the reset is first
  sampled low. The AHB slave answers every transfer with ERROR while it
  sees the compute reset.
* ``ahb_hresetn`` alone returns the slave to idle with ``ahb_hreadyout``
  high and clears the compute half of the register crossing. The datapath
  and the registers are not touched.

After ``dac_rst_n`` rises, the first transfer can still end with ERROR for
up to three cycles of ``fab_clk``. Poll ID (0x0000) until it answers OKAY
before you configure the block. A transfer in the first cycle after
``ahb_hresetn`` rises is performed normally.

Test
----

The block has full scan with mux-D flops, whose output is inverted, so
every chain inverts. Every clock gate opens while ``test_mode`` is 1.

======  ===============  =======  ==========================================
Chains  Flops per chain  Clock    Path
======  ===============  =======  ==========================================
0-15    1,239            dac_clk  through tile k (lane k)
16      1,157            dac_clk  the top's compute flops
17      1,157 (1,173)    dac_clk  the top's compute flops, and from release
                                  1.1 the sixteen LMS_HOLD flops at its end
18      1,158            dac_clk  the top's compute flops
19      94               fab_clk  the top's fabric flops
======  ===============  =======  ==========================================

Shift at 100 MHz (10 ns on both clocks), with ``scan_en`` and ``test_mode``
at 1. The tester drives ``scan_in`` and samples ``scan_out`` at 20% of the
shift period. Change ``scan_en`` and ``test_mode`` only while both clocks
are stopped, and start them again no sooner than 3,556 ps after the last
change, which is four compute periods: the functional constraints time
those two inputs against that rule. In functional operation both must
be 0.

Power
-----

The figures are at TT (0.7 V, 25 C) in the functional mode, from the
testbench's sustained workload, with each tile counted at its own sustained
workload (random full-scale samples on every input each cycle) and each
SRAM at its Liberty power plus 3 mW. The SRAM figure and the tiles' share
are estimates. The shift mode was not analysed.

==================================  ======================
Figure                              Value
==================================  ======================
One tile                            11.8 mW
Whole block, tiles included         255.2 mW
of which the sixteen tiles          189.4 mW
of which the eight SRAMs            49.3 mW (estimate)
IR drop, tile (VDD, VSS)            0.25%, 0.23%
IR drop, top (VDD, VSS)             2.27%, 2.12%
IR drop, summed (VDD, VSS)          2.52%, 2.34%
==================================  ======================

The drop limit is 3% per rail, shared as 0.5% in the tile and 2.5% in the
top.

What the phase step change does for integration
-----------------------------------------------

A correlation pass gives each pair the phase of the capture that
CAP_FIRST_J names, with the reset values n_first 0 and A K 25 until the
first selection after a compute reset ends (Roach-TSC specification,
Correlation pass). Release 1.1 took the phase step from the capture unit's
running product instead, so a pass after a compute reset, or after a stop
early in a capture, or after a CAP_K write ahead of a stopped selection,
added to the wrong accumulators, and an update that followed moved the
delay words on them. The change adds four registers and their logic in the
capture unit:

- The same LEF pins, pin order, outline and register map as release 1.1's
  changed top (sign-off's ``frozen`` check), and ID still reads 0x54530115,
  so software cannot tell the two apart by ID.
- New Liberty views of the top, written by the same view stage from the
  mended database (``make phase-step-views``). The tile is release 1.0's.
- The scan chains of the four first phase registers are each one flop
  longer.

Bit-exact model
---------------

``model/tsc_model.py`` is the bit-exact model of the datapath and the
calibration loop. The testbenches compare the RTL against it on vectors
that ``tests/gen_tile_cases.py`` and ``tests/gen_top_cases.py`` generate,
and sign-off runs the same benches on the synthesized and final netlists.
For your own samples, write one signed 12-bit sample a line in time order,
lane 0 of each word first, and run::

  python3 model/run_samples.py samples.txt --configuration lanes.json --output dac_data.txt

``lanes.json`` holds ``delays`` (16 delay words) and, if you do not use the
nominal set, ``coefficients`` (16 sets of 4 rows of TAPS values). The
output is one sample a line, word for word, as ``dac_data`` gives them 12
cycles after the input word.

Tile bank slices
----------------

The tile's flow places every pipeline bank in bit-ordered slices.
``make tile-slices`` runs ``flow/farrow_tile/slices.py`` on the placed tile
and writes ``build/farrow_tile/reports/slices.rpt``, one line a bank with
its largest displacement. ``make check-banks`` runs it again on the final
tile (``build/layout_checks/banks/reports/slices.rpt``) and fails when a
bank's flop lies more than 1.5 um from its slice or is lost. The
release run's report is excerpted in the release record.

Known weaknesses
----------------

===========================================  ==========================================
Weakness                                     Figure and run
===========================================  ==========================================
Thin timing margins                          top setup +4.3 ps at SS and hold +6.3 ps
                                             at FF, tile setup +3.0 ps at SS
                                             (make-signoff-13)
IR drop at the tiles                         the top's worst nodes are the tiles' own,
                                             2.27% of a 2.5% share on VDD
                                             (make-signoff-9)
Port registers of both levels                held within 30 ps by SLVT swaps after
                                             routing (20.3 ps at SS); the tree stage
                                             alone left them at 38.8 ps, so a new
                                             route needs that stage again
                                             (make-signoff-8, make-signoff-9)
Flow timing with both corners loaded         the flow's stage sessions load SS and FF
                                             together and pick one port budget
                                             reference for both: FF setup 2.2 ps low on
                                             the release top, FF hold 4.5 ps low in
                                             make-signoff-8. ``make top-corner-report``
                                             reads one corner a session and equals
                                             sign-off's
SRAM timing and power                        typical-only view at every corner, and
                                             3 mW each by the specification; every
                                             figure that rests on them is an estimate
Liberty views                                no OCV derate, and the latest
                                             clock-to-output only
SDC views                                    one file per mode; its reference register
                                             lies +2.4, +1.4 and +2.1 ps from the mean
                                             at SS, TT and FF, where sign-off takes
                                             one per corner
Shift-mode power                             not analysed
Hold ECO stage                               out of the build chain; it converged on
                                             make-signoff-8's routed top, where
                                             sign-off's layout and timing checks passed
                                             on the result (run top-eco-3); not run on
                                             the release top, which has no register pin
                                             under its 3 ps margin
West-edge VDD strap                          overhangs the core by 0.8 um, and no bump
                                             feeds it directly
DRC coverage                                 each sign-off run checks 372 of the top's
                                             1,860 windows; two further seeds are in
                                             the run records
Surviving mutants                            three, none of which can change an output
                                             under the SRAM model (``runs/verification.rst``)
LMS_HOLD write against an update in the      the top testbench sees the boundary only to
top testbench                                within a ``fab_clk`` cycle and catches a
                                             waiting write on about three updates in
                                             four; the exact cycle is checked by the
                                             sequencer bench (``tests/sequencer`` in the
                                             patched sources)
Mask registers' clock                        five pad buffers in series ahead of their
                                             gate, matched on placement estimates
                                             (0.7 ps from their neighbours at SS,
                                             run lane-hold-2)
DRC of the ECO region                        sign-off's draws are not aimed at the 130
                                             new cells; the default draw and seeds 2
                                             and 3 passed on the released layout
                                             (make-signoff-11). The default draw of
                                             make-signoff-13 covers all 12 cells of
                                             the phase step ECO
ID of release 1.1.1                          reads 0x54530115 as release 1.1 does, so
                                             software cannot tell the mended top
                                             from release 1.1's changed top by ID
Stopped update with a waiting write          the documents do not say in which cycle
                                             a DELAY, COEF, LMS_HOLD or CMD swap write
                                             that waits on an update is performed
                                             when that update is stopped and issues
                                             no swap
===========================================  ==========================================
