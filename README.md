# Roach-TSC

Roach-TSC corrects the timing skew of the sixteen sub-DACs in one output
channel of an interleaved 18 GS/s DAC. Sixteen identical cubic Farrow tiles
delay each lane by its own fraction of a sample, and a calibration loop at the
top (capture into eight 256x64 SRAMs, correlation, sign-sign LMS, AHB-Lite
register file) moves each lane's delay word. The block is built on ASAP7 at
1.125 GHz at the SS corner (0.63 V, 100 C). The tile is hardened once and
placed sixteen times.

![Release 1.1's changed top from its GDS: tiles blue, SRAMs orange, the top's own cells green, supply mesh dimmed (run make-signoff-11)](runs/roach_tsc/roach_tsc_lane_hold_overview.png)

The plan is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes (views, placement, clocks, port
timing, resets, test, power and known weaknesses) are in
`doc/integration.rst`, and the review findings with their tests are in
`doc/design_review.rst`. Runs and their records are in `runs/`.

## Status

Release 1.1 is commit 24617bc: release 1.0's tile and top, and the changed
top, which carries change 1, the lane hold (LMS_HOLD at 0x0030, ID revision
1), made as an ECO on release 1.0's top. Run make-signoff-11 built and
signed it off from an empty build folder (`runs/release.rst`).

Change 3 mends the correlator's phase step, as an ECO on release 1.1's
changed top. A pass now takes its phases from the capture that CAP_FIRST_J
names, with n_first 0 and A K 25 until the first selection after a compute
reset ends, where release 1.1 took the step from the capture unit's running
product. The mended top is the block to integrate, as release 1.1.1; its
views come from `make phase-step-views`. The change is the patch
`eco/phase_step.patch` (RTL, model, testbench, specification and
interface), which `make phase-step-src` applies to a copy of the lane hold
sources; the ECO stage is `make phase-step`, and the mended top's sign-off
configuration `signoff/roach_tsc_phase_step.toml` adds a frozen table
against release 1.1's changed top and goals on the change's size. The
interface and specification in that copy also close ten gaps that a reader
had to guess: the start edge S, "later" across the count's wrap, the phases
of a pass, a stopped update, PASS_CYCLES after a stopped pass, STATUS bits
5 and 6, when LMS_STEP and LMS_THRESH writes take effect, writes and CMD
swap during the last update of a loop, the staging register, and stopping
`fab_clk` alone.

Release 1.1.1 is commit b24212d. Run make-signoff-13, `make signoff` with
`SIGNOFF_RECORD=--record` on a clone of that commit beside the shared
lock, whose build folder began empty, built and signed it off in 4,827 s
with every part passed. Releases 1.0 and 1.1 were first built in the same
folder by `make tile`, `make top` and `make lane-hold` at commit caf6749,
whose stage inputs are those of b24212d, and `make signoff` took those
stages as up to date by their content stamps. All nine released layouts
(the tile's, release 1.0's top's and the changed top's ODB, GDS and DEF)
came out byte for byte as their hashes in `runs/release_hashes.sha256`,
so releases 1.0 and 1.1 still build from this checkout. The tile gives
SIGNOFF PASS (28 checks) and the mended top SIGNOFF PASS (30 checks,
frozen, goals, equiv and rtl among them), with the lock compared in each,
and the netlist simulations, layout checks and views pass on the mended
top. The ECO added 12 cells (four registers, eight logic cells), removed,
resized and moved none, and rerouted 69 nets (`runs/phase_step.rst`). The
worst setup slack at SS fell from +5.1 to +4.3 ps on the same path as in
release 1.1 (``cap_a[3]`` to the divider's remainder), whose cells and
nets the ECO left as they were: the inverter after ``cap_a[3]`` drives
0.12 fF more (7.06 to 7.18 fF, coupling from rerouted wires beside its
net), which takes 0.6 of the 0.8 ps. The
commits after b24212d change records, documents and this README.
`signoff run --release` on the mended top gives SIGNOFF PASS (31 checks, the record check among them). The margins stay thin (top setup +4.3 ps at SS, hold
+6.3 ps at FF; tile setup +3.0 ps), and the SRAM figures are estimates
from a typical-only model: the integration notes list these and the other
known weaknesses.

Change 2, the power recovery that was to become release 1.2, is deferred.
Its stages start from release 1.1's changed top, not from the mended one,
so they are out of `make signoff` and CI; their targets (`make
power-tile`, `make power-top` and the rest below) last ran through make at
commit caf6749, and the attempts are in `runs/power_recovery.rst`. Its
rows in `signoff/pending` belong to the power configurations
(`signoff/farrow_tile_power.toml`, `signoff/roach_tsc_power.toml`), which
this release does not run. `make signoff-release-1-1` runs release 1.1's
sign-off as make-signoff-11 did.

| Target | Specification | Run make-signoff-13 (release 1.1.1) | State |
|---|---|---|---|
| Samples per cycle | 16 | 16 | closed |
| Latency, every lane | at most 17, equal | 12 on every lane (RTL and the mended top's final netlist) | closed |
| Correlation pass | 1,024 cycles | 1,024 | closed |
| Pass phases | the phase of the capture that CAP_FIRST_J names, reset values until the first selection | top bench `+test=phase` passes on RTL, synthesized and final netlists (fails with 73 errors on release 1.1's RTL); model 87 tests | closed |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (lock compared) | closed |
| Tile setup and hold | 0 or more | setup +3.0 ps (SS), +100.8 (TT), +151.9 (FF); hold +30.3 (SS), +16.4 (TT), +8.4 ps (FF) | closed |
| Top sign-off | SIGNOFF PASS | mended top SIGNOFF PASS, 30 checks (frozen and goals among them), lock compared | closed |
| Size of the change | at most 40 cells added, 0 removed, resized or moved, 400 nets rerouted | 12 added; 0 removed, 0 resized, 0 moved; 69 nets rerouted | closed |
| Top setup and hold | 0 or more | setup func +4.3 ps (SS), +163.5 (TT), +232.0 (FF), shift +7.19 ns; hold +17.0 (SS), +11.2 (TT), +6.3 ps (FF) in both modes | closed |
| Flat timing of the hierarchy | 0 or more | func setup +4.3 ps (SS), hold +6.3 ps (FF); shift hold +6.3 ps (FF) | closed |
| DRC, LVS | clean | tile 0 violations, LVS clean; mended top 0 beyond the stock rules on 372 of 1,860 windows, LVS clean (metal traced to the cells' pins, no ASAP7 device deck) | closed |
| IR drop | 3% per rail, 0.5% tile and 2.5% top | tile 0.25% and 0.23%, top 2.27% and 2.12%, summed 2.52% (VDD) and 2.34% (VSS), on the sustained workload | closed |
| Power (TT, workload) | none | tile 11.8 mW, top 255.2 mW (SRAMs and their 3 mW are estimates) | figure |
| Insertion delay at SS | at most 595 ps, latest tile register without derate | 562.0 ps (590.1 ps with the 5% late derate) | closed |
| Skew over all tiles' registers | at most 100 ps | 35.0 ps (SS), 24.2 (TT), 19.1 (FF) | closed |
| Port registers of both levels | within 30 ps of their mean, SS and FF | 20.3 ps (SS), 14.6 ps (FF) | closed |
| Sign-off's port skew | at most 44.45 ps | 27.8 ps | closed |
| Scan shift | every chain | 20 chains at the top and 1 in the tile, 0 errors on the mended top's final netlist (chain 17 1,177 flops, 1,173 in release 1.1) | closed |
| Starting utilization | tile 58%, top 52% | 58.0%, 52.3% | closed |
| Outline | tile 5,160 um2, top 182,000 um2 | tile 51.084 x 100.98 um (5,158.5 um2), top 597.456 x 304.56 um (181,961 um2) | closed |
| Slice displacement | at most 1.5 um per bank | 0.0 um | closed |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.5% | closed |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 100%, top 93% and 95% | closed |
| SLVT share | at most 35% | tile 8.45%, top 3.79%, whole block 8.13% of 421,058 cells | closed |
| Hand-off views | every view of both levels | `make phase-step-views`; the top's Liberty within 5 ps of its routed timing on 17 port arcs at SS and FF | closed |
| Hold ECO stage | converges on the routed top | 46 buffers routed to 0 violations on make-signoff-8's top, sign-off's drc, lvs, routing, slack and clocks pass on the result (run top-eco-3); out of the chain | closed |

Release 1.1's figures (run make-signoff-11) are those of the rows above
but for the top's setup slack at SS (+5.1 ps), the change's size (130
cells added, 932 nets rerouted, against 135 and 1,100), its chain 17
(1,173 flops) and the pass phases, which release 1.1 missed.

RTL freeze is declared: an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command, configured in `signoff/`), Yosys with its built-in `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, SymbiYosys with z3,
GNU patch, and Python 3 with pytest and numpy. The ASAP7 platform files are
read from `$FLOW_HOME/platforms/asap7`. `.ci/run` checks the tools and
installs patch and the Python packages.

## Test

```
make test
```

This runs the model tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the tile flow through placement with its gate
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the tile's floorplan and scan check,
`signoff run --early` on the placed tile and the synthesized top, and on
the lane hold and phase step patches' copies of the sources the model
tests, the cycle-exact sequencer bench and `signoff run --only
design,bench` of each changed design.

## Build

| Target | What it builds |
|---|---|
| `make tile` | tile synthesis, scan, floorplan, power grid, placement, clock tree, routing, port buffer ECO, GDS, LEF and one Liberty per corner |
| `make top` | top synthesis, scan, floorplan, power grid, placement, clock tree, global and detailed routing, threshold-voltage ECO, GDS |
| `make top-eco-vt` | the top's threshold-voltage ECO on the routed database (swaps only, no routing) |
| `make top-eco` | the top's hold ECO on the routed database: buffers and incremental routing (run top-eco-3; not in the chain) |
| `make top-corner-report` | the final top's timing one corner and one mode a session, as sign-off reads it |
| `make signoff` | release 1.1.1: both levels and the lane hold ECO to GDS, the check of releases 1.0 and 1.1 against their hashes, the phase step ECO, `signoff run` on the tile and the mended top, and the own scripts below on them |
| `make signoff-release-1-1` | release 1.1's sign-off as make-signoff-11 ran it: the tile, release 1.0's top and the changed top, each signed off with its own scripts and views |
| `make release-check` | the rebuilt layouts of releases 1.0 and 1.1 against `runs/release_hashes.sha256` |
| `make sim-checks` | scan shift through every chain, four-state reset and latency per lane on the final netlists |
| `make layout-checks` | flat timing, insertion and skew, SLVT share, outline, bank slices and summed IR drop |
| `make views`, `make check-views` | hand-off views of both levels in `build/views/`, and the top's Liberty against its routed timing |
| `make tile-slices` | the tile's bank slice report, `build/farrow_tile/reports/slices.rpt` |
| `make tile-check`, `make top-check` | floorplan and scan targets of the placed levels |
| `make top-bumps` | the bump feed points in `signoff/roach_tsc.bumps.toml` (committed) |
| `make -C tests/cdc prove` | formal check of the register crossing (about 30 minutes) |
| `make lane-hold-src` | a copy of the sources with the lane hold patch applied, in `build/lane_hold/src` |
| `make lane-hold` | the lane hold ECO on release 1.0's final top, its GDS and pictures, in `build/roach_tsc_lane_hold` |
| `make lane-hold-signoff` | `signoff run` on the changed top (`signoff/roach_tsc_lane_hold.toml`) |
| `make lane-hold-sim-checks`, `make lane-hold-layout-checks`, `make lane-hold-views` | the own scripts and the hand-off views on the changed top |
| `make lane-hold-test` | the patched copy's model tests, sequencer bench and top bench (part of `make test`) |
| `make phase-step-src` | a copy of the lane hold sources with the phase step patch applied, in `build/phase_step/src` |
| `make phase-step-synth` | the mended top's synthesis and its register difference from release 1.1's netlist |
| `make phase-step` | the phase step ECO on release 1.1's changed top, its GDS and pictures, in `build/roach_tsc_phase_step` |
| `make phase-step-signoff` | `signoff run` on the mended top (`signoff/roach_tsc_phase_step.toml`) |
| `make phase-step-sim-checks`, `make phase-step-layout-checks`, `make phase-step-views` | the own scripts and the hand-off views on the mended top |
| `make phase-step-drc-windows` | which of the mended top's added cells the sign-off DRC draws covered (`PHASE_STEP_DRC_DRAWS` adds further draws) |
| `make phase-step-test` | the mended copy's model tests, sequencer bench and top bench (part of `make test`) |
| `make power-breakdown`, `make power-what-if` | power of a sign-off run by group, unit and kind with SS leakage, and the power with every cell swapped, in `build/power/breakdown` |
| `make power-tile`, `make power-top` | the power recovery ECOs on release 1.0's tile and release 1.1's changed top, in `build/farrow_tile_power` and `build/roach_tsc_power` (out of `make signoff` and CI; last run through make at commit caf6749) |
| `make power-tile-signoff`, `make power-top-signoff`, `make power-own-logic` | `signoff run` on the recovered levels, and the top's own logic against its target |
| `make power-sim-checks`, `make power-layout-checks`, `make power-views`, `make power-pictures`, `make power-drc-windows` | the own scripts, hand-off views, pictures and DRC window coverage of the recovered levels |
| `make power-slack-margins` | each recovered level's worst setup and hold slack per mode and corner against release 1.1's less 1 ps |
| `make power-release` | `signoff run --release` on both recovered levels, each in a folder of its own |

`make signoff` runs its parts in this order, each into its own log under
`build/signoff/parts/`: the tile to its views and the check of its layout
against release 1.0's hashes; then the tile's sign-off (7 cores) beside the
top's build (8 threads, detailed routing on 14); then the lane hold ECO
alone (14 threads) and the check of all released layouts; then the mended
top's synthesis, the phase step ECO alone (14 threads), the mended top's
sign-off beside its netlist simulations (4 threads), and then side by side
the layout checks and the views. The phase step parts are skipped when a
released layout differs.
`make signoff-release-1-1` runs the parts of release 1.1's run: the tile's
sign-off beside the top's build, the lane hold ECO, each top's sign-off
beside its netlist simulations, the layout checks and the views.
Every part runs even when an earlier one
fails, the failed parts are listed in `build/signoff/parts/failed`, and the
recipe fails at the end if any did. The wall time goes to
`build/signoff/make_signoff.log`; `runs/README.rst` gives the last one.

Build products go to `build/`, which is never committed. Runs and their
records are in `runs/`. `python3 model/run_samples.py` gives the bit-exact
`dac_data` for a sample file of your own (`doc/integration.rst`). The
sign-off command is `signoff`; pass
`SIGNOFF_RECORD=--record` to `make tile-signoff` or `make top-signoff`
after a change that moves the recorded figures, and commit
`runs/signoff.csv`. The top's final stage starts from the threshold-voltage
stage's database, which swaps cells between LVT and SLVT in place for setup,
on a failing register's clock path for hold, and on a late port register's
clock path for sign-off's port skew, and on the own branch of a top port
register that lies more than 20 ps after both levels' port-register mean.
The hold ECO stage (`make top-eco`, buffers and incremental routing) is out
of the chain, since the released top has no register pin under its 3 ps
margin; on make-signoff-8's routed top it converged, and sign-off's
layout and timing checks passed on the result (run top-eco-3).
With `TOP_FINAL_SOURCE=6_eco` (or `6_route`) in its environment,
`flow/roach_tsc/final.tcl` starts from that stage's (or the routed)
database instead.
