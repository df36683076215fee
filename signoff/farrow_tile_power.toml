include = "signoff/farrow_tile.limits.toml"
name = "farrow_tile-power"
design = "designs/farrow_tile.json"

[vars]
build = "build/farrow_tile_power"

[files]
synth = "build/farrow_tile/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.0's final tile is the start of the recovery
[frozen]
start = "build/farrow_tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
reason = "the recovery only resizes cells in place and swaps threshold voltages; filler and decap cells are placed again where the smaller cells left sites"

# Power and size of the change
[[goal]]
figure = "power_mw"
max = 10.65

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/farrow_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/farrow_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the scan chain is stitched after placement, so scan_out is tied low in the RTL"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[power]
workload = "test=workload"
from_ns = 50.0
