Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has its failing case, its
severity, the fix that the specification (Roach-TSC specification) or the
RTL carries, and the test or run that covers it. Bench runs are named by
their plusargs, as the sign-off tool names them. Rows whose test is marked
"not run yet" belong to stages that have not been built.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With d = +20 on lane 3, e = f - 16r and a rising slope give an
       accumulator near -256, and an update against that sign adds a step
       every pass until d clamps at 511.
     - The sign of d (positive delays the output), of e and of the update
       (d moves with the sign of its accumulator) are fixed in LMS update.
     - model test ``test_offset_and_skewed_lanes_converge``; top bench ``test=loop``
   * - R2
     - high
     - A reference paired with the output sample of the same index ignores
       the filter's bulk delay, so a slow sine with d = 0 drives every delay
       word to a clamp.
     - The reference for output sample n is taken around input sample n - c
       and compared as f - 8r, with a central slope sign.
     - model test ``test_lane_without_skew_stays_at_zero``; top bench
       ``test=loop``
   * - R3
     - high
     - An LMS swap lands inside a coefficient reload and activates a set
       that nobody programmed.
     - Coefficient and delay writes are refused with ERROR while the loop
       runs. Shadows written before the loop become active at the next swap.
     - top bench ``test=loop`` (187 coefficient writes refused across an update)
   * - R4
     - medium
     - A memory read right after a capture start used a stale busy bit and
       reached a memory that the capture unit was writing.
     - Every access crosses the handshake, and ownership is decided in the
       cycle in which the compute side performs it.
     - top bench ``test=ahb`` (start then read)
   * - R5
     - medium
     - TAPS defined in the tile alone lets the window port and the tile
       disagree while a 4-tap bench still passes.
     - TAPS is defined once in ``tsc_pkg`` and read by the tile,
       ``sample_distribution`` and the model.
     - both benches and the model read TAPS from ``tsc_pkg``
   * - R6
     - high
     - A synchronized AHB reset kept the slave in reset two cycles after the
       bus, so a NONSEQ in the first cycle after HRESETn rose was lost.
     - ``ahb_hresetn`` is used directly as a synchronous reset, with
       ``ahb_hreadyout`` high while it is low.
     - top bench ``test=reset_ahb`` (access in the first cycle after reset)
   * - R7
     - high
     - After a fabric reset alone, an old acknowledge completed the next
       transfer with stale data.
     - Transfer tag, request only while the synchronized acknowledge is low,
       compute half cleared by the synchronized fabric reset, and each side
       waits for the other to be idle after its own reset.
     - top bench ``test=reset_ahb``; handshake property check in
       ``tests/cdc`` (the post-reset wait removed fails it)
   * - R8
     - medium
     - A synchronous reset did not reach flops behind a closed clock gate,
       so accumulators kept old values after ``dac_rst_n`` alone.
     - ``clock_gate`` opens while its domain's synchronized reset is
       asserted.
     - top bench ``test=reset_dac`` (reset values after a compute reset
       with the engine busy); sign-off gatesim on the routed top (passed,
       runs top-route-3, top-route-4, make-signoff-2, make-signoff-5 and
       exp-clock3)
   * - R9
     - medium
     - A refused access completed in one cycle, and the next transfer's
       address phase taken at the same edge was performed.
     - ERROR is the two-cycle AHB-Lite response.
     - top bench ``test=ahb`` (refused access followed by a write)
   * - R10
     - high
     - With 3 mW per SRAM the SRAM columns read about 4.6% of drop with one
       feed point per bump.
     - Split of 0.5% for the tile and 2.5% for the top, feed points as pad
       footprints on M9, and a bump column over the SRAMs.
     - sign-off ir at both levels (tile 0.21% of its 0.5%, top 1.87% VDD
       and 1.79% VSS of its 2.5%, with a VDD strap on the core's west edge)
       and the summed drop, ``make check-ir`` (2.08% VDD, 1.98% VSS of 3%),
       both passing on run exp-clock3 (and on make-signoff-3 and -5)
   * - R11
     - medium
     - The insertion budget had no margin and assumed 180 ps inside the tile.
     - Budget of 25 ps driver, 330 ps to the tile pin and 240 ps in the
       tile, with the H-tree root where columns 0 and 7 are equal.
     - ``make check-clock`` on the flat layout: the latest tile register
       at 562.0 ps at SS without derate (590.1 ps with the late derate),
       run make-signoff-9; and the top clock tree run record
   * - R12
     - medium
     - The cell ceilings were read as limits although the size check allows
       1.5 times the setting.
     - The settings are named as such, and TAPS is chosen with the synthesis
       settings that close timing.
     - tile synthesis cell counts for each TAPS (Roach-TSC specification,
       Size)
   * - R13
     - medium
     - The latency count named three top banks.
     - Two top banks and ten tile banks give 12 cycles, counted from the
       edge that samples the word.
     - top bench ``test=workload`` (``FIGURE latency_cycles``, every lane)
   * - R14
     - medium
     - Branches matched at SS drift 38 ps apart at FF when one is mostly
       buffers and the other mostly wire.
     - Port registers of both levels within 30 ps of their mean at SS and
       FF, with short branches padded by the trunk's mix.
     - ``make check-clock`` at SS and FF, which passes on the release
       run make-signoff-9 (20.3 ps at SS, 14.5 ps at FF); sign-off's own
       port skew passes (27.6 ps of 44.45 ps). The short branches are
       padded by stacked buffers, not the trunk's mix, so the drift stays:
       the observation registers' groups, nearly all buffers, came 29.5 to
       38.8 ps late at SS and up to 6.9 ps early at FF once routed
       (make-signoff-8). The threshold-voltage stage now swaps their own
       pads and tree buffers to SLVT against both levels' mean after
       routing (Top clock tree runs, run clock-flat-1). Wired pads were
       tried at the tree stage only and dropped (Top placement, clock tree
       and routing, run exp-clock3)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - With 4 taps, a reference averaged from the two samples beside the
       centre differs from the cubic filter's output at d = 0. A sine of
       period 16 locked to the lanes then gives lanes 5 and 6 accumulators of
       +256 and -256, and they drift about 200 steps apart.
     - For every TAPS the nominal set is centred on tap c = (TAPS - 1) / 2
       rounded down, so d = 0 returns x(n - c) exactly, and the reference is
       2 x(n - c) with a central slope.
     - model test ``test_locked_sine_of_period_sixteen_keeps_every_lane_at_zero``; top bench
       ``test=loop``
   * - S2
     - medium
     - An observation index counted from the capture start gives one n0 that
       is wrong by 4, 8 or 12 samples at other starts, and the first word can
       show a sample sent before the start.
     - Input and observation samples are counted from the compute reset. A
       start selects a future sample, stores its reference and skips every
       observation before the one that shows it.
     - model test ``test_two_start_phases_give_consistent_accumulators``; top bench
       ``test=loop`` (captures at observation phases 60 and 20, n0 below
       zero) and ``test=workload`` (CAP_FIRST_J against the start rule)
   * - S3
     - medium
     - A compute reset cleared the read data of an acknowledged transfer
       while the fabric side was still synchronizing the acknowledge, so a
       read returned 0 with OKAY.
     - The address, write data, direction, read data and error registers of
       the crossing have no reset and load only for a new transfer through a
       data enable.
     - top bench ``test=reset_dac`` (reset swept over a transfer);
       handshake property check in ``tests/cdc`` (answer data reset by
       the compute reset fails it)

Change 1 review
---------------

The plan of change 1 (lane hold in the LMS update, an ECO on release 1.0's
top) carries four findings on the ECO itself. The change is described in
the Roach-TSC interface document (LMS_HOLD), and the ECO in the lane hold
run record (runs/lane_hold.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Release 1.0's final database fills every empty site with filler and
       decap cells, so about 100 new cells with every start cell fixed find
       no legal site, and removing the fill makes every filler a removed
       cell.
     - The ECO stage removes the filler and decap cells within 4 um of each
       new cell's place, legalizes the new cells with every start cell
       locked, and fills again after routing. The [frozen] table's
       placement item passes with the fill removed and placed again, and
       the size goals count logic cells only.
     - run lane-hold-1 (3,831 fill cells removed, new cells legalized at
       most 2.9 um from their places); sign-off ``frozen`` (placement,
       0 changes) and ``goals`` on the changed top
   * - E2
     - medium
     - Replacing the fan-in cones of the read data and error registers
       removes and adds several hundred cells and reroutes the DELAY and
       ACC words.
     - The patch logic (``eco/lane_hold_logic.sv``) is written against
       release 1.0's register pins: one mask gate at each raise and lower
       decision, the decode of 0x0030 into an OR term at each read data
       register, the error, answer and wait terms at the handshake
       registers, and the revision bit. The old cones stay as they are.
       The RTL writes LMS_HOLD's outcome beside the old decision in the
       same way.
     - sign-off ``equiv`` (3,586 registers equal to the synthesized
       patched top) and ``rtl`` on the changed top; ``goals``
       (``cells_added``)
   * - E3
     - medium
     - Holding a lane at the DELAY load instead of at the decision sends the
       updated word to the tile's shadow while DELAY reads the old one.
     - The hold acts only on the raise and lower decisions. The DELAY
       registers and their load logic are not touched by the patch.
     - model tests ``test_held_lane_keeps_its_word`` and ``test_held_lanes_in_a_loop``; top bench
       ``test=hold`` (DELAY of held lanes against the model and their
       ``dac_data`` against the generated table through every swap)
   * - E4
     - medium
     - Hanging the new sinks on the nearest leaf by distance clocks them a
       gate and a subtree late, or 70 ps early on an SRAM leaf, or doubles
       the update's start gate, and moves the unchanged sinks of the
       touched net.
     - The new clock gate hangs on a leaf of a tap's gate tree that clocks
       no port register, through pad buffers of its own matched to the mean
       arrival of the registers that the patch reads and changes. A write
       to LMS_HOLD waits out an update, so there is no second copy of the
       mask. The registers below the touched leaf are timed again after
       routing.
     - run lane-hold-1 (mask registers within 3.3 ps of their neighbours
       at SS, 137 registers below the touched leaf re-timed); sign-off
       ``clocks`` and ``slack``; ``make check-clock`` on the changed top;
       sequencer bench (the mask is stable from U to U + 24)

Change 2 review
---------------

The plan of change 2 (power recovery, ECOs on release 1.0's tile and
release 1.1's top) carries four findings. The recovery is described in the
power recovery run record.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - Counting the SRAMs at 24 mW makes the top's own logic 41.8 mW and a
       top goal of 229.6 mW, which needs 40% of the top's own logic, or
       75% if the tiles save only 7%.
     - The targets are set per part: tile 10.65 mW, the top's own logic
       14.85 mW and the top 234.6 mW, with the SRAMs counted as sign-off
       counts them (Liberty power plus 3 mW each).
     - ``[[goal]]`` rows on ``power_mw`` in ``signoff/farrow_tile_power.toml``
       and ``signoff/roach_tsc_power.toml``; ``make power-breakdown`` with
       ``POWER_OWN_LOGIC_MW=14.85`` (16.57 mW on release 1.1, run
       power-breakdown-1)
   * - P2
     - medium
     - RVT views in the shared platform settings change an input of every
       stage of release 1.0, so ``make signoff`` rebuilds releases 1.0 and
       1.1 differently and the ECOs start from layouts that were never
       released.
     - RVT is read only by the recovery stages (``eco/power_*.tcl``) and
       merged only into their GDS (``mk/power.mk``). ``flow/common`` and
       the release stages are unchanged.
     - ``make release-check`` against ``runs/release_hashes.sha256``
       (make-signoff-11's layouts), seen to fail on a changed hash; not
       run yet inside a full ``make signoff``
   * - P3
     - medium
     - Swapping the SLVT trims back or shrinking a pad on a port-register
       branch moves the west observation registers 13 to 20 ps late at SS
       and costs the +6.3 ps FF hold path more than 1 ps.
     - The recovery changes only BUFx16f pads inside chains that clock no
       port register, matched at the chain's end within 1 ps at SS and FF,
       and within 0.3 ps in the direction that would shorten a path with
       less than 12 ps of hold (FF) or setup (SS) slack. The port-register
       chains, their SLVT trims and the lane hold gate's pads stay as
       released.
     - run power-top-1: 53 pads of the 10 port-register chains kept, 22
       chains within 0.97 ps at SS and FF; sign-off ``frozen``, ``slack``
       (hold +7.4 ps at FF) and ``clocks`` passed; ``make
       power-layout-checks``, port registers of both levels within 20.2 ps
       (SS) and 15.5 ps (FF) of their mean; run power-top-3: the same 139
       pads, sign-off ``frozen``, ``slack`` (hold +7.3 ps at FF) and
       ``clocks`` passed; run power-top-4: the same pads, ``frozen``,
       ``slack`` (hold +7.7 ps at FF) and ``clocks`` passed, and the floor
       sessions leave the clock network and the lane hold gate's pads
       alone
   * - P4
     - medium
     - Downsized tile leaf buffers add 20 ps at SS, the latest tile
       register moves from 562 to 582 ps, every check passes and the DAC
       retiming stage loses 20 ps.
     - The clock cells of both levels are kept as released, apart from the
       pads of P3. The clock check compares the earliest, mean and latest
       tile register and the port registers' mean of each level at SS, TT
       and FF with release 1.1's figures and fails beyond 3 ps.
     - ``tests/layout/clock_summary.py --reference
       tests/layout/clock_release_1_1.tsv`` (figures of make-signoff-11),
       seen to fail on a reference moved by 4.4 ps; ``make
       power-layout-checks`` on runs power-tile-1 and power-top-1: every
       figure within 0.8 ps; on power-tile-3 and power-top-3 within 0.6 ps;
       on power-tile-3 and power-top-4 within 0.4 ps
