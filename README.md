# Roach-TSC

Roach-TSC corrects the timing skew of the sixteen sub-DACs in one output
channel of an interleaved 18 GS/s DAC. Sixteen identical cubic Farrow tiles
delay each lane by its own fraction of a sample, and a calibration loop at the
top (capture into eight 256x64 SRAMs, correlation, sign-sign LMS, AHB-Lite
register file) moves each lane's delay word. The block is built on ASAP7 at
1.125 GHz at the SS corner (0.63 V, 100 C). The tile is hardened once and
placed sixteen times.

![Routed tile, from its GDS](runs/farrow_tile/farrow_tile_routed.png)

![Routed top, from its GDS (run top-route-4)](runs/roach_tsc/roach_tsc_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

## Status

The tile is routed and signed off: `signoff run signoff/farrow_tile.toml`
gives SIGNOFF PASS. The top is routed (0 routing violations), has its GDS,
and `signoff run signoff/roach_tsc.toml` has run on it in full (run
top-route-4). Its verdict is SIGNOFF FAIL, so the design as a whole is not
signed off. Setup, slew and load, and the power grid's DRC now pass; hold
in shift mode and at FF, the capture registers' clock skew and slew, and the
top's VDD drop miss their limits. The full run read a database that had
lost the router's patches in the threshold-voltage ECO; the flow now keeps
them, and routing, LVS and DRC, run again on the corrected database, pass
(`runs/top_route.rst`). The open items stand in `signoff/pending` and in
the run records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Samples per cycle | 16 | 16 | top bench `test=workload` |
| Latency, every lane | at most 17, equal | 12 on every lane (RTL, and the final routed netlist) | top bench, `make check-latency` |
| Correlation pass | 1,024 cycles | 1,024 | top bench `test=workload` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (26 checks) | `make tile-signoff` |
| Tile setup and hold | 0 or more | +4.0 ps (SS), +8.6 ps (FF hold) | `make tile-signoff` |
| Tile DRC, LVS | clean | 0 violations, LVS clean | `make tile-signoff` |
| Tile IR drop | 0.5% share of 3% | 0.21% | `make tile-signoff` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (run top-route-4): hold, clocks and ir stay open; routing, LVS and DRC pass on the corrected database | `make top-signoff` |
| Top setup and hold | 0 or more | setup +7.3 ps (SS), +197.3 ps (TT), +254.0 ps (FF); hold func +1.0 (SS), +3.3 (TT), -2.2 ps (FF), shift -23.7 (SS), -8.7 (TT), -3.5 ps (FF) | `make top-signoff`, `make check-flat-timing` |
| Top DRC, LVS | clean | 0 DRC markers beyond the stock rules (372 of 1,860 windows), LVS clean, routing check clean, on the database with the router's patches | `signoff run --only routing,lvs,drc` |
| Summed IR drop | at most 3% per rail | 2.81% (VDD), 1.97% (VSS); the top's VDD share 2.60% of its 2.5% | `make check-ir` |
| Port registers' clock | within 30 ps of their mean | up to 46.4 ps (SS), 55.2 ps (FF) | `make check-clock` |
| Insertion delay at SS | at most 595 ps | 555.4 ps to the tiles' registers (late 596.0 ps), routed and extracted | `make check-clock` |
| Skew over all tiles' registers | at most 100 ps | 42.6 ps (SS), 31.2 ps (TT), 26.4 ps (FF), routed and extracted | `make check-clock` |
| Scan shift | every chain | 20 chains at the top and 1 in the tile, 0 errors, final netlists | `make check-scan-top` |
| Tile starting utilization | 58% | 58% at floorplan | `make tile-floorplan` |
| Top starting utilization | 52% | 52.3% at floorplan, core 588.8 x 295.9 um | `make top-floorplan` |
| Slice displacement | at most 1.5 um per bank | 0.0 um (bank flops placed FIRM) | `make tile-slices` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.5% | `signoff run --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 100%, top 90% and 95% | `signoff run --only mutants` |
| SLVT share | at most 35% | tile 8.45%, top 1.91%, whole block 8.01% of 419,870 cells, routed | `make check-slvt` |

Figures come from the runs recorded in `runs/`. RTL freeze is declared:
from here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command, configured in `signoff/`), Yosys with its built-in `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, SymbiYosys with z3,
and Python 3 with pytest and numpy. The ASAP7 platform files are read from
`$FLOW_HOME/platforms/asap7`. `.ci/run` checks the tools and installs the
Python packages.

## Test

```
make test
```

This runs the model tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the tile flow through placement with its gate
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the tile's floorplan and scan check, and
`signoff run --early` on the placed tile and the synthesized top.

## Build

| Target | What it builds |
|---|---|
| `make tile` | tile synthesis, scan, floorplan, power grid, placement, clock tree, routing, port buffer ECO, GDS, LEF and one Liberty per corner |
| `make top` | top synthesis, scan, floorplan, power grid, placement, clock tree, global and detailed routing, threshold-voltage ECO, GDS |
| `make top-eco-vt` | the top's threshold-voltage ECO on the routed database (swaps only, no routing) |
| `make top-eco` | the top's routing ECO on the routed database (its detailed route broke down, see `runs/top_route.rst`; not in the chain) |
| `make signoff` | both levels to GDS, `signoff run` on each, and the own scripts below |
| `make sim-checks` | scan shift through every chain, four-state reset and latency per lane on the final netlists |
| `make layout-checks` | flat timing, insertion and skew, SLVT share, outline, bank slices and summed IR drop |
| `make tile-check`, `make top-check` | floorplan and scan targets of the placed levels |
| `make top-bumps` | the bump feed points in `signoff/roach_tsc.bumps.toml` (committed) |
| `make -C tests/cdc prove` | formal check of the register crossing (about 30 minutes) |

`make signoff` runs its parts in this order, each into its own log under
`build/signoff/parts/`: the tile to its views; then the tile's sign-off
(7 cores) beside the top's build (8 threads, detailed routing on 12); then
the netlist simulations (4 threads) beside the top's sign-off (the other
cores); then the layout checks. Every part runs even when an earlier one
fails, the failed parts are listed in `build/signoff/parts/failed`, and the
recipe fails at the end if any did. The wall time goes to
`build/signoff/make_signoff.log`; `runs/README.rst` gives the last one.

Build products go to `build/`, which is never committed. Runs and their
records are in `runs/`. The sign-off command is `signoff`; pass
`SIGNOFF_RECORD=--record` to `make tile-signoff` or `make top-signoff`
after a change that moves the recorded figures, and commit
`runs/signoff.csv`. The top's final stage starts from the threshold-voltage
ECO's database. With `TOP_FINAL_SOURCE=6_eco` (or `6_route`) in its
environment, `flow/roach_tsc/final.tcl` starts from the routing ECO's (or the
routed) database instead.
