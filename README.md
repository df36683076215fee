# Roach-TSC

Roach-TSC corrects the timing skew of the sixteen sub-DACs in one output
channel of an interleaved 18 GS/s DAC. Sixteen identical cubic Farrow tiles
delay each lane by its own fraction of a sample, and a calibration loop at the
top (capture into eight 256x64 SRAMs, correlation, sign-sign LMS, AHB-Lite
register file) moves each lane's delay word. The block is built on ASAP7 at
1.125 GHz at the SS corner (0.63 V, 100 C). The tile is hardened once and
placed sixteen times.

![Top after placement](runs/roach_tsc/roach_tsc_place.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

## Status

The design is placed at both levels at full size (16 tiles, 8 SRAMs). Clock
trees, routing, GDS and sign-off have not been run, so nothing is signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Samples per cycle | 16 | 16 | top bench `test=workload` |
| Latency, every lane | at most 17, equal | 12 on every lane | top bench `test=workload` |
| Correlation pass | 1,024 cycles | 1,024 | top bench `test=workload` |
| Tile cells | about 25,000 | 23,529 at synthesis, 25,199 placed (TAPS = 5) | `make tile-place` |
| Tile placed setup slack at SS | at least -45 ps | +0.4 ps (ideal clocks) | `make tile-place` |
| Tile placed hold slack | 0 | -11.1 ps (scan_in, no hold repair yet) | `make tile-place` |
| Top placed setup slack at SS | at least -45 ps | -4.2 ps (ideal clocks, tile views before their clock tree) | `make top-place` |
| Tile starting utilization | 58% | 58% at floorplan | `make tile-floorplan` |
| Top starting utilization | 52% | 52.3% at floorplan, core 588.8 x 295.9 um | `make top-floorplan` |
| Top cells of its own | about 14,000 | 17,168 at synthesis, 18,622 placed | `make top-place` |
| Slice displacement | at most 1.5 um per bank | 0.0 um (bank flops placed FIRM) | `make tile-slices` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 100%, top 90% and 90% | `signoff run --only mutants` |
| SLVT share | at most 35% | 0.1% (tile), 0.2% (top) | `make tile-place`, `make top-place` |
| Insertion delay, skew | 595 ps, 100 ps | not built yet | |
| IR drop | 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

Figures come from the commit that carries this README. Closed items: the
specification, the bit-exact model, the RTL at full size, both benches and
their mutants, the flow through placement at both levels. Open items: scan
stitching at the top, clock trees, routing, GDS, views after routing,
sign-off, coverage, and the own scripts of the sign-off stage.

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

This runs the model tests, `signoff run --only lock,design,bench` at both
levels with their mutants, the tile flow through placement with its gate
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the tile's floorplan and scan check, and
`signoff run --early` on the placed tile and the synthesized top.

## Build

| Target | What it builds |
|---|---|
| `make tile` | tile synthesis, scan swap, floorplan, power grid, placement, views |
| `make top-place` | top synthesis, scan swap, floorplan, power grid, placement |
| `make tile-check`, `make top-check` | floorplan and scan targets of the placed levels |
| `make -C tests/cdc prove` | formal check of the register crossing (about 30 minutes) |

Build products go to `build/`, which is never committed. Runs and their
records are in `runs/`.
