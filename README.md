# Roach-TSC

Roach-TSC corrects the timing skew of the sixteen sub-DACs in one output
channel of an interleaved 18 GS/s DAC. Sixteen identical cubic Farrow tiles
delay each lane by its own fraction of a sample, and a calibration loop at the
top (capture into eight 256x64 SRAMs, correlation, sign-sign LMS, AHB-Lite
register file) moves each lane's delay word. The block is built on ASAP7 at
1.125 GHz at the SS corner (0.63 V, 100 C). The tile is hardened once and
placed sixteen times.

![Routed tile, from its GDS](runs/farrow_tile/farrow_tile_routed.png)

![Routed top, from its GDS (run exp-clock3)](runs/roach_tsc/roach_tsc_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

## Status

Both levels are routed and signed off: `signoff run signoff/farrow_tile.toml`
gives SIGNOFF PASS on the tile of run make-signoff-5, and `signoff run
signoff/roach_tsc.toml` on the top of run exp-clock3 (29 checks passed),
and both again on run make-signoff-6, which rebuilt them from an empty
build folder. Setup and hold in both modes at every corner, clock slew
and port skew, IR drop, DRC, LVS and routing pass at the top. The
project's own layout checks all pass on run exp-clock3: flat timing of the
whole hierarchy, the SLVT share, outlines, bank slices, the summed IR
drop, insertion delay and skew, and the port registers of both levels,
within 22.8 ps (SS) and 24.0 ps (FF) of their mean against 30 ps. A hold
ECO stage whose detailed route did not converge stands in
`signoff/pending` and in `runs/top_route.rst`.

Weaknesses found by these runs:

- The tiles' registers' late clock arrival at SS, with the 5% late derate,
  is 598.5 ps against the 595 ps budget; `make check-clock` judges the mean
  of early and late arrival (557.6 ps).
- The worst hold slack is +2.7 ps at FF, on a scan link from `memory[4]`'s
  read register into `capture.observation_data[57]`.
- Sign-off's port skew at FF is 40.6 ps against 44.45 ps: it counts from
  the mean arrival of all the top's registers, most of which hang on
  stacked pad buffers and come 27.6 ps before the port registers' own
  mean at FF. The threshold-voltage stage swapped seven clock buffers to
  SLVT to bring `dac_data` of lanes 0 and 1 under 44.45 ps (47.5 ps
  before).
- The flow's own reports read hold on the sample inputs at FF 8.0 ps
  below zero: its sessions read the SDC before the parasitics, so the
  port budgets' reference register is chosen on arrivals without wire
  delay, and at FF it lies 41 ps before sign-off's mean. With the final
  parasitics read first, a session at FF finds no endpoint within 2 ps of
  hold, as sign-off and flat timing do. The tree stage's hold repair
  therefore buffers the sample inputs more than sign-off needs; the flow
  is not yet changed.
- The VDD strap on the core's west edge overhangs the core by 0.8 um, and
  no bump feeds it directly.

`make signoff` on a clean clone of commit c863a4b, from an empty build
folder, took 7,225 s (2 h 0 min) on 15 cores, every part passing (run
make-signoff-6): it rebuilt the top of run exp-clock3 byte for byte and
the tile of make-signoff-5, and sign-off's record check passed at both
levels. The commits after c863a4b change comments and records only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Samples per cycle | 16 | 16 | top bench `test=workload` |
| Latency, every lane | at most 17, equal | 12 on every lane (RTL, and the final routed netlist) | top bench, `make check-latency` |
| Correlation pass | 1,024 cycles | 1,024 | top bench `test=workload` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (runs make-signoff-1 to -5; 26 checks passed in make-signoff-5, where record only wrote its figures; run exp-clock3 kept this tile) | `make tile-signoff` |
| Tile setup and hold | 0 or more | +4.0 ps (SS), +8.6 ps (FF hold) | `make tile-signoff` |
| Tile DRC, LVS | clean | 0 violations, LVS clean | `make tile-signoff` |
| Tile IR drop | 0.5% share of 3% | 0.21% | `make tile-signoff` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (run exp-clock3): 29 checks passed | `make top-signoff` |
| Top setup and hold | 0 or more | setup func +12.3 ps (SS), +171.8 ps (TT), +242.8 ps (FF), shift +7.08 ns (SS); hold +25.8 (SS), +16.5 (TT), +2.7 ps (FF) in func and shift; flat timing of the whole hierarchy passes (hold +2.7 ps at FF) | `make top-signoff`, `make check-flat-timing` |
| Top DRC, LVS | clean | 0 DRC markers beyond the stock rules (372 of 1,860 windows; 133,636 stock markers not judged), LVS clean (metal traced to the cells' pins: 0 shorts, 0 of 30,320 nets open), routing check clean | `make top-signoff` |
| Summed IR drop | at most 3% per rail | 2.08% (VDD), 1.98% (VSS); the top's share 1.87% and 1.79% of its 2.5% | `make check-ir` |
| Port registers' clock | within 30 ps of their mean | 22.8 ps (SS), 24.0 ps (FF), 0 of 4,961 over; sign-off's own port skew (44.45 ps, from the mean of all the top's registers) 18.6 ps (SS), 27.2 ps (TT), 40.6 ps (FF) | `make check-clock`, `make top-signoff` |
| Insertion delay at SS | at most 595 ps | 557.6 ps to the tiles' registers, the mean of early and late arrival; the late arrival, with the 5% late derate, is 598.5 ps | `make check-clock` |
| Skew over all tiles' registers | at most 100 ps | 43.5 ps (SS), 32.0 ps (TT), 27.3 ps (FF), routed and extracted | `make check-clock` |
| Scan shift | every chain | 20 chains at the top and 1 in the tile, 0 errors, final netlists | `make check-scan-top` |
| Tile starting utilization | 58% | 58% at floorplan | `make tile-floorplan` |
| Top starting utilization | 52% | 52.3% at floorplan, core 588.8 x 295.9 um | `make top-floorplan` |
| Slice displacement | at most 1.5 um per bank | 0.0 um (bank flops placed FIRM) | `make tile-slices` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.5% | `signoff run --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | tile 100% and 100%, top 90% and 95% | `signoff run --only mutants` |
| SLVT share | at most 35% | tile 8.45%, top 2.69%, whole block 8.05% of 421,002 cells, routed | `make check-slvt` |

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
(7 cores) beside the top's build (8 threads, detailed routing on 14); then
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
stage's database, which swaps cells between LVT and SLVT in place for setup,
on a failing register's clock path for hold, and on a late port register's
clock path for sign-off's port skew. The hold ECO stage
(`make top-eco`, buffers and incremental routing) is out of the chain: its
detailed route did not converge on the routed top (run make-signoff-4).
With `TOP_FINAL_SOURCE=6_eco` (or `6_route`) in its environment,
`flow/roach_tsc/final.tcl` starts from that stage's (or the routed)
database instead.
