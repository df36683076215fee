Runs
====

Each row is one run that decided something. Times are in ps, areas in um2,
and slack is at SS with ideal clocks and placement parasitics unless the
stage says otherwise. Hold is the worst hold slack at SS. Overflow and DRC
are given once global and detailed routing have run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - tile-taps4-place
     - farrow_tile
     - placement
     - 0 (worst +2.9)
     - 0
     - -11.2
     - not run
     - not run
     - 2,349 cells, 45.8 x 90.5 die
     - ``tile_taps.rst``
   * - tile-taps5-place
     - farrow_tile
     - placement
     - 0 (worst +0.4)
     - 0
     - -11.1
     - not run
     - not run
     - 3,053 cells, 51.1 x 101.0 die
     - ``tile_taps.rst``, ``farrow_tile/``
   * - top-place-standin
     - roach_tsc
     - placement, 4-tap stand-in tile view
     - 0 (worst +9.6)
     - 0
     - -135.3
     - not run
     - not run
     - not recorded
     - ``top_place.rst``
   * - top-place-taps5
     - roach_tsc
     - placement
     - -11.3
     - -11.3
     - +23.9 (FF -14.4)
     - not run
     - not run
     - 597.5 x 304.6 die, 52.4%
     - ``top_place.rst``, ``roach_tsc/``
   * - top-place-taps5-b
     - roach_tsc
     - placement, scan port budgets
     - -4.2
     - -4.2
     - +23.7 (FF -14.4)
     - not run
     - not run
     - 597.5 x 304.6 die, 52.4%
     - ``top_place.rst``, ``roach_tsc/``
   * - tile-cts-trees
     - farrow_tile
     - clock tree, placement parasitics, propagated clocks
     - -0.9
     - -2.1
     - +28.7 (FF +10.0)
     - not run
     - not run
     - 24,178 cells, 60.1%
     - ``tile_route.rst``
   * - tile-route
     - farrow_tile
     - routed, extracted
     - 0 (worst +13.5)
     - 0
     - +30.5 (FF +8.7)
     - 0
     - 0
     - 51.1 x 101.0 die
     - ``tile_route.rst``
   * - tile-eco-signoff
     - farrow_tile
     - port buffer ECO, full sign-off, SIGNOFF PASS
     - 0 (worst +4.0)
     - 0
     - +30.7 (FF +8.6)
     - 0
     - 0 (LVS clean)
     - 3,006 um2 cells, 60.7%
     - ``tile_route.rst``, ``farrow_tile/``
   * - top-place-drivers
     - roach_tsc
     - placement, per-tile control copies, chains 16 to 19 stitched, routed tile views
     - -95.9
     - -398.6
     - +24.3 (FF -14.2)
     - not run
     - not run
     - 19,424 cells, 52.9% with macros
     - ``top_route.rst``, ``roach_tsc/``
   * - top-cts
     - roach_tsc
     - scripted trunk, H-tree and taps, propagated clocks, placement parasitics
     - -24.6
     - -45.5
     - +10.5 (FF -70.6)
     - not run
     - not run
     - 25,919 cells, 4,767 hold buffers
     - ``top_clock.rst``, ``top_route.rst``
   * - top-global-route
     - roach_tsc
     - global routes, slew and load repair only; detailed routing not finished
     - -1,020
     - not recorded
     - -60.3
     - 0
     - 16,074 after the first pass
     - 475 mm of wire
     - ``top_route.rst``
   * - top-grt-resistance
     - roach_tsc
     - second placement's tree database, resistance-aware global routes (scratch build)
     - -77.6
     - -3,602.1
     - +11.9 (FF -1.4)
     - 0
     - not run
     - not recorded
     - ``top_route.rst``
   * - top-route-3
     - roach_tsc
     - two-cut rail stacks, spread placement, resistance-aware global routes, detailed route, final stage without ECO, GDS, full sign-off
     - -133.9 (extracted)
     - -1,355.8
     - -11.6 (FF -19.7)
     - 0
     - 0 routing violations; sign-off drc 49,900 markers in the power grid
     - 440 mm of wire, 27,193 cells
     - ``top_route.rst``, ``roach_tsc/``, ``layout_checks.rst``, ``netlist_sims.rst``
   * - top-ir-column
     - roach_tsc
     - ``signoff run --only ir`` on top-route-3 with the SRAM bump column
     - not run
     - not run
     - not run
     - not run
     - not run
     - IR 3.42% (VDD), 5.24% (VSS)
     - ``top_route.rst``
   * - top-pdn-windows
     - roach_tsc
     - the new grid on the floorplan, the flow's KLayout deck on six 15 um windows (scratch ``build/exp_pdn4``)
     - not run
     - not run
     - not run
     - not run
     - no marker beyond the stock rules and the windows' cut edges
     - not recorded
     - ``top_route.rst``
   * - top-place-4a
     - roach_tsc
     - placement with output registers at their ports, no slew margin (stopped)
     - -105.8
     - -11,895.2
     - +24.6 (FF -14.0)
     - not run
     - not run
     - not recorded
     - ``top_route.rst``
   * - top-ir-grt-4
     - roach_tsc
     - sign-off's IR script on top-route-4's global-route database with the watts of top-route-3 and the new feed points (scratch ``build/exp_ir``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - IR 2.38% (VDD), 1.57% (VSS), indicative only
     - ``top_route.rst``
   * - top-route-4
     - roach_tsc
     - one-cut rail stacks, M9 at half pitch, output registers at their ports, slew margins, detailed route, threshold-voltage ECO (137 swaps), final stage, GDS, full sign-off
     - +7.3 (extracted)
     - 0
     - +1.0 (FF -2.2, shift SS -23.7)
     - 0
     - 0 routing violations; sign-off drc without power-grid markers, 21,156 routing markers where the ECO had dropped the patches
     - 436 mm of wire, 28,126 cells
     - ``top_route.rst``, ``roach_tsc/``, ``layout_checks.rst``, ``netlist_sims.rst``
   * - make-signoff-1 (tile)
     - farrow_tile
     - one make signoff from an empty build folder (commit d0f9024): full flow, full sign-off, SIGNOFF PASS
     - 0 (worst +4.0)
     - 0
     - +30.7 (FF +8.6)
     - 0
     - 0 (LVS clean)
     - 51.1 x 101.0 die, 60.7%
     - ``top_route.rst``, ``farrow_tile/``
   * - make-signoff-1 (top)
     - roach_tsc
     - the same make signoff: shift hold session after the tree, detailed route (2,758 s on 12 threads), threshold-voltage ECO (193 swaps), GDS, full sign-off (SIGNOFF OPEN), layout checks; 7,540 s in all
     - +9.9 (extracted)
     - 0
     - +13.0 (FF -1.7, shift SS -25.6)
     - 0
     - 0 routing violations; sign-off drc, lvs and routing pass
     - 437 mm of wire, 28,230 cells
     - ``top_route.rst``
   * - make-signoff-2 (top)
     - roach_tsc
     - make signoff on the first run's build folder (commit ef4cea1): north gates without a tree, gate copies at most 60 um across, shift hold session with gated registers timed; the top from its tree, detailed route (2,873 s), threshold-voltage ECO (158 swaps), GDS, full sign-off, layout checks; 5,921 s in all; the top's sign-off then again in full with ``--record``
     - +3.2 (extracted)
     - 0
     - +15.7 (FF +2.5)
     - 0
     - 0 routing violations; sign-off drc, lvs and routing pass
     - 437 mm of wire, 28,895 cells after the tree
     - ``top_route.rst``, ``roach_tsc/``
   * - make-signoff-3 (top)
     - roach_tsc
     - make signoff on the second run's build folder (commit b40d3df): VDD strap on the core's west edge, register groups matched 26 ps after the tiles on both corners, 18 ps hold uncertainty across the tiles' boundary; the top from its grid, detailed route (2,919 s), threshold-voltage ECO (200 swaps), full sign-off (ir and slack fail), layout checks; 6,500 s in all; the top's sign-off again with ``--record`` and the hold miss listed: SIGNOFF OPEN
     - +5.9 (extracted)
     - 0
     - +19.6 (FF -0.9)
     - 0
     - 0 routing violations; sign-off drc, lvs and routing pass
     - 437 mm of wire, 28,900 cells
     - ``top_route.rst``
   * - make-signoff-4 (top)
     - roach_tsc
     - hold ECO stage in the chain (commit 3db97e3): 8 buffers, detailed route stopped after two passes at 1,050 violations; the ECO left the chain
     - not reached
     - not reached
     - not reached
     - 0
     - 1,050 (stopped)
     - not recorded
     - ``top_route.rst``
   * - exp-clock2 (top)
     - roach_tsc
     - branch exp-clock2 (commit 9f2e164) on make-signoff-3's placement: split gates at their group's centre, groups matched at SS alone; tree to GDS, sign-off's extraction and ``make check-clock`` only
     - -16.8 (extracted)
     - -59.5
     - +22.3 (FF -2.7 in the flow's timing)
     - 0
     - 0 routing violations; no sign-off
     - not recorded
     - ``top_route.rst``
   * - make-signoff-5 (top)
     - roach_tsc
     - make signoff with ``--record`` (flow of commit a1ceea1): the threshold-voltage stage swaps 3 clock buffers to SLVT for hold on make-signoff-3's routed top; GDS, full sign-off (SIGNOFF PASS at both levels), layout checks (port registers fail); 2,478 s in all
     - +5.9 (extracted)
     - 0
     - +19.6 (FF +1.1)
     - 0
     - 0 routing violations; sign-off drc, lvs and routing pass
     - 437 mm of wire, 28,900 cells
     - ``top_route.rst``, ``roach_tsc/``
   * - exp-clock3 (top)
     - roach_tsc
     - branch exp-clock3 on make-signoff-5's build folder (flow of commit d7cd025): port groups matched 7 ps later, small pads by measured delay with SLVT trims; tree to GDS (detailed route 2,514 s on 14 threads); first sign-off failed port skew at FF (47.5 ps); port skew pass (7 SLVT clock buffers); second sign-off with ``--record``: SIGNOFF PASS; layout checks all pass, the port registers' 30 ps budget among them
     - +12.3 (extracted)
     - 0
     - +25.8 (FF +2.7)
     - 0
     - 0 routing violations; sign-off drc, lvs and routing pass
     - 436 mm of wire, 29,258 cells
     - ``top_route.rst``, ``roach_tsc/``, ``layout_checks.rst``, ``netlist_sims.rst``
   * - make-signoff-6
     - both
     - ``make signoff`` on a clean clone of commit c863a4b with an empty build folder: both levels built, signed off and checked; 7,225 s in all, every part passing; the top's final DEF equal to run exp-clock3's, sign-off's record check passing at both levels
     - +12.3 (top, extracted), +4.0 (tile)
     - 0
     - +25.8 (FF +2.7), tile +30.7 (FF +8.6)
     - 0
     - 0 routing violations; sign-off drc, lvs and routing pass
     - as exp-clock3 and make-signoff-5
     - ``top_route.rst``
   * - tile-workload-power
     - both
     - make-signoff-6's databases: ``signoff run --only bench,power,ir`` on the tile with the sustained workload run (commit 2cdcd4d), and ``--only power,ir`` on the top with each tile at 11.838 mW; the top's ir failed (3.42% VDD, 3.43% VSS against 2.5%)
     - as make-signoff-6
     - as make-signoff-6
     - as make-signoff-6
     - 0
     - not run
     - tile 11.838 mW, top 255.1 mW
     - ``power.rst``
   * - exp-ir-grid
     - roach_tsc
     - the grid stage alone on make-signoff-6's floorplan with six and with twelve M8 pairs a tile column, and ``analyze_power_grid`` with the tiles' and SRAMs' power on the bumps: 3.41% and 3.42% against 2.27% and 2.12%
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - grid only
     - ``power.rst``
   * - make-signoff-7
     - both
     - ``make signoff`` on a clean clone of commit 6d36db6 (SDC after the parasitics, new M8 straps): the tile passed sign-off (26 checks); the top's shift hold session read -59.0 ps on ``dac_data`` with ideal clock nets unestimated, and the run was stopped at global routing
     - tile +3.0
     - 0
     - tile +8.4 (FF)
     - not run
     - tile 0 routing violations
     - tile as make-signoff-6
     - ``top_route.rst``
   * - make-signoff-8
     - both
     - ``make signoff`` with ``--record`` on a clean clone of commit f7cbc74 with an empty build folder: parasitics before the SDC with the clocks propagated for the estimates, twelve M8 pairs over the tiles, the tile's sustained workload, tile views with the loads off, hand-off views; 8,840 s; SIGNOFF PASS at both levels (tile 26 checks, top 28), sims, views and five of six layout checks pass, ``check-clock`` fails on the port registers at SS (38.8 ps against 30)
     - +5.1 (top, extracted), +3.0 (tile)
     - 0
     - +20.3 (FF +4.9), tile +30.3 (FF +8.4)
     - 0
     - 0 routing violations; sign-off drc, lvs and routing pass
     - 436 mm of wire, 29,268 cells
     - ``top_route.rst``, ``power.rst``, ``layout_checks.rst``
   * - clock-flat-1
     - roach_tsc
     - the threshold-voltage stage with the both-levels pass (flow of commit a4f60ab, tile views with the port registers' insertion at four slews) on make-signoff-8's routed top, outside make; no GDS and no sign-off
     - +5.1 (extracted, flow)
     - 0
     - +17.0 (FF +4.7, flow)
     - 0
     - not run
     - 19 clock buffers swapped to SLVT; top port registers -14.7..+38.4 to -14.5..+20.0 ps of both levels' mean
     - ``top_clock.rst``
   * - top-eco-3
     - roach_tsc
     - the hold ECO stage (flow of commit 6790290) on make-signoff-8's routed top at a 12 ps test threshold: 46 buffers, detailed route 356, 4, 1, 0 violations (2,868 s, 6 threads); final stage, GDS, ``signoff run --only placement,routing,drc,lvs,parasitics,corners,slack,clocks,electrical``: 9 checks pass
     - +5.12 (sign-off)
     - 0
     - +20.40 (FF +4.92, sign-off)
     - 0
     - 0 routing violations; sign-off drc (372 windows, every buffer inside one), lvs and routing pass
     - 435,612 um of wire
     - ``top_route.rst``
   * - make-signoff-9
     - both
     - ``make signoff`` with ``--record`` on a clean clone of commit cf28fd4 with an empty build folder: the threshold-voltage stage holds the top's port registers within 20 ps of both levels' mean; 8,728 s, every part passing; SIGNOFF PASS at both levels (tile 26 checks, top 28), sims, layout checks (``check-clock`` among them) and views pass; release 1.0
     - +5.1 (top, extracted), +3.0 (tile)
     - 0
     - +17.0 (FF +6.3), tile +30.3 (FF +8.4)
     - 0
     - 0 routing violations; sign-off drc, lvs and routing pass
     - 436 mm of wire, 29,268 cells
     - ``top_route.rst``, ``layout_checks.rst``, ``handoff.rst``, ``release.rst``
   * - lane-hold-1
     - roach_tsc (changed)
     - the lane hold ECO stage (``eco/lane_hold.tcl``, clock gate ICGx1) on make-signoff-9's final top: 135 cells added, 3,831 fill cells cleared, detailed route 944, 41, 4, 0 violations (2,076 s); sign-off without drc, mutants and coverage: 26 checks pass, clocks fails (clock slew 93.0 ps at TT on the mask registers); drc, mutants and coverage apart: pass
     - +5.2 (sign-off)
     - 0
     - +17.0 (FF +6.3, sign-off)
     - 0
     - 0 routing violations; drc 0 beyond the stock rules, lvs pass
     - 135 cells added, 934 nets rerouted
     - ``lane_hold.rst``
   * - lane-hold-2
     - roach_tsc (changed)
     - lane-hold-1 with an ICGx4 on the mask registers: 130 cells added, detailed route 921, 21, 11, 0 violations (2,618 s); sign-off's clocks, frozen, size goals, slack, electrical, placement, routing, equiv, lvs, ir, power, structure and crossings pass (clock slew 27.1 ps); layout checks pass
     - +5.1 (sign-off)
     - 0
     - +17.0 (FF +6.3, sign-off)
     - 0
     - 0 routing violations; lvs pass
     - 130 cells added, 932 nets rerouted
     - ``lane_hold.rst``
   * - make-signoff-10
     - both and the changed top
     - ``make signoff`` with ``--record`` on a clean clone of commit f738394 beside the shared lock, with an empty build folder: release 1.0's levels byte for byte as in make-signoff-9, SIGNOFF PASS at the tile (27 checks) and the top (29), lock compared; the ECO part ran out of memory beside the top's sign-off, and the changed top's sign-off part ran the ECO again alone (2,033 s, the same DEF as lane-hold-2): SIGNOFF PASS, 30 checks; the changed top's netlist simulations by hand: pass; not the release 1.1 run
     - +5.1 (both tops, extracted)
     - 0
     - +17.0 (FF +6.3), both tops
     - 0
     - 0 routing violations; drc 0 beyond the stock rules and lvs pass on both tops
     - changed top 29,398 cells, 437 mm of wire
     - ``lane_hold.rst``
   * - make-signoff-11
     - both and the changed top
     - ``make signoff`` with ``--record`` on a clean clone of commit 24617bc beside the shared lock, with an empty build folder, 15,526 s, every part passed: release 1.0's levels and the changed top byte for byte as in make-signoff-10, SIGNOFF PASS at the tile (27 checks), release 1.0's top (29) and the changed top (30), lock compared in each; netlist simulations, layout checks and views pass on both tops; the release 1.1 run
     - +5.1 (both tops, extracted)
     - 0
     - +17.0 (FF +6.3), both tops
     - 0
     - 0 routing violations; drc 0 beyond the stock rules and lvs pass on both tops
     - changed top 29,398 cells, 437 mm of wire; 130 cells added, 932 nets rerouted
     - ``release.rst``, ``lane_hold.rst``
   * - lane-hold-draws
     - roach_tsc (changed)
     - ``signoff run --only drc --seed 2`` and ``--seed 3`` (4 threads each, nice 19) on make-signoff-10's changed top GDS, the same bytes as make-signoff-11's
     - not run
     - not run
     - not run
     - not run
     - 0 beyond the stock rules in each draw (137,133 and 136,524 stock markers)
     - 372 windows a draw
     - ``lane_hold.rst``, ``release.rst``
   * - power-tile-1
     - farrow_tile (recovered)
     - the tile's power recovery on make-signoff-11's tile: sizing by slack (15 ps floor), reroute, repair of 47 cells; sign-off passes all but the power goal (11.019 mW against 10.65) and record
     - +6 (extracted)
     - 0
     - +31 (FF +8)
     - 0
     - 0 routing violations; drc 0 beyond the stock rules, lvs pass
     - 10,690 cells resized, 11,782 nets rerouted
     - ``power_recovery.rst``
   * - power-tile-2
     - farrow_tile (recovered)
     - power-tile-1's sizing continued with an 8 ps floor; 10.873 mW, but routing, drc and electrical fail (not a result)
     - +5 (extracted)
     - 0
     - +31 (FF +8)
     - 0
     - 12,495 V1.M2.EN.2 markers and corner spacing on M2 to M4
     - 12,106 cells resized, 22,045 nets rerouted
     - ``power_recovery.rst``
   * - power-tile-3
     - farrow_tile (recovered)
     - the tile's power recovery on make-signoff-11's tile: sizing by slack (5 ps floor, cells retried at each threshold), reroute, repair of 1,298 cells; sign-off OPEN, all but the power goal (10.970 mW against 10.65) and record
     - +4.4 (extracted)
     - 0
     - +30.3 (FF +8.3)
     - 0
     - 0 routing violations; drc 0 beyond the stock rules, lvs pass
     - 11,951 cells resized, 12,772 nets rerouted
     - ``power_recovery.rst``
   * - power-top-1
     - roach_tsc (recovered)
     - the top's power recovery on make-signoff-11's changed top: 139 lighter clock pads, sizing by slack, reroute, repair of 99 cells for setup and 18 for slew; sign-off passes all but macros, levels, goals (240.55 mW against 234.6) and record; own logic 15.00 mW; flat timing -25.9 ps at SS
     - +5.9 (extracted), flat -25.9
     - -916.9 (flat)
     - +18.4 (FF +7.4)
     - 0
     - 0 routing violations; drc 0 beyond the stock rules, lvs pass
     - 17,480 cells resized, 14,206 nets rerouted
     - ``power_recovery.rst``
   * - power-top-2
     - roach_tsc (recovered, sizing only)
     - the top's sizing with the logic at the tiles' pins kept and hold buffers outside the port logic to HB1xp67: 16,245 cells changed, own logic 14.876 mW on release 1.1's wires; not routed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 16,245 cells changed
     - ``power_recovery.rst``
   * - power-top-3
     - roach_tsc (recovered)
     - the top's power recovery with hold buffers in the port logic too (18,144 cells sized, 5,693 hold buffers), reroute, the nets at the tiles' grown obstructions routed again, the top read against the recovered tile's abstract, repair of 143 cells on the flow's wires and 180 on sign-off's parasitics; sign-off OPEN, 28 checks pass, levels, goals (239.80 mW against 234.6) and record open; own logic 15.02 mW; flat timing +5.0 ps at SS; clock arrivals within 0.6 ps of release 1.1's
     - +6.1 (TT +157.2, FF +224.8)
     - 0
     - +18.0 (FF +7.3)
     - 0
     - 0 routing violations; drc 0 beyond the stock rules, lvs pass
     - 18,332 cells resized, 18,999 nets rerouted
     - ``power_recovery.rst``
   * - power-tile-4
     - farrow_tile (recovered)
     - the tile's recovery through make on a build folder of its own (commit 2b8350c): the same sizing as power-tile-3, M1 and first vias only for crossing nets (10), extraction with the platform's via resistance, repair of 1,260 cells; sign-off OPEN, 27 checks pass, goals (10.973 mW against 10.65) and record open; every mode and corner within the slack margin check
     - +5.1 (TT +104.7, FF +155.1)
     - 0
     - +30.5 (FF +8.5)
     - 0
     - 0 routing violations; drc 0 beyond the stock rules, lvs pass
     - 11,996 cells resized, 11,097 nets rerouted
     - ``power_recovery.rst``
   * - power-top-4
     - roach_tsc (recovered)
     - the top's recovery through make (commit 2b8350c) with power-tile-3's views: the same sizing as power-top-3, one detailed route for the resized cells' nets and the 33 at the tiles' grown obstructions, no crossing nets, repair of 239 cells on the flow's extraction (now equal to sign-off's), floor sessions per mode and corner (32 cells at TT); sign-off OPEN, 28 checks pass, levels, goals (239.80 mW against 234.6) and record open; own logic 15.02 mW; every mode and corner within 1 ps of release 1.1's slack or above; clock arrivals within 0.4 ps
     - +5.4 (TT +178.5, FF +239.2)
     - 0
     - +18.5 (FF +7.7)
     - 0
     - 0 routing violations; drc 0 beyond the stock rules, lvs pass
     - 18,315 cells resized, 16,803 nets rerouted
     - ``power_recovery.rst``
   * - power-top-5
     - roach_tsc (recovered)
     - the top's recovery through make, sizing included, against power-tile-4's views (commit b358e33 with the drawing target of the next): sizing, DEF and netlist byte for byte power-top-4's; sign-off OPEN, 28 checks pass, levels, goals (239.85 mW against 234.6) and record open; own logic 15.02 mW; slack margins, layout checks, views and netlist simulations pass; DRC draws of seeds 2 and 3 pass on it and on power-tile-4 (17,616 of 18,315 and 10,921 of 11,996 changed cells in a window of the three draws)
     - +5.4 (TT +178.5, FF +239.2)
     - 0
     - +18.5 (FF +7.7)
     - 0
     - 0 routing violations; drc 0 beyond the stock rules in three draws, lvs pass
     - 18,315 cells resized, 16,803 nets rerouted
     - ``power_recovery.rst``
   * - phase-step-trial
     - roach_tsc (release 1.0's)
     - ``eco/phase_step.tcl`` cut before the route, on make-signoff-13's rebuild of release 1.0's top (the same capture unit and correlator): 9 correlator loads moved, 3 buffers or inverters copied, 12 cells legalized at most 2.0 um away; worst hold on the changed endpoints +16.3 ps at placement
     - +214.6 on the changed endpoints (placement estimates)
     - not run
     - +16.3 on the changed endpoints
     - not run
     - not run
     - 12 cells added
     - ``phase_step.rst``
   * - make-signoff-13
     - tile and the mended top
     - ``make signoff`` with ``--record`` on a clone of commit b24212d beside the shared lock, build folder begun empty and releases 1.0 and 1.1 built in it first by ``make tile``, ``make top``, ``make lane-hold`` at caf6749 (same stage inputs); 4,827 s, every part passed: all nine released layouts equal their hashes, the phase step ECO (run phase-step-1, 1,757 s, detailed route 210, 8, 3, 0 violations), SIGNOFF PASS at the tile (28 checks) and the mended top (30 checks), lock compared; netlist simulations, layout checks and views pass; the release 1.1.1 run
     - +4.3 (extracted; release 1.1 +5.1)
     - 0
     - +17.0 (FF +6.3)
     - 0
     - 0 routing violations; drc 0 beyond the stock rules (all 12 new cells in the draw) and lvs pass
     - mended top 29,410 cells, 437 mm of wire; 12 cells added, 69 nets rerouted
     - ``release.rst``, ``phase_step.rst``
