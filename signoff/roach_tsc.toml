include = ["signoff/roach_tsc.limits.toml", "signoff/roach_tsc.bumps.toml"]
design = "designs/roach_tsc.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/roach_tsc/1_synth.v"
odb = "build/roach_tsc/$stage.odb"
gds = "build/roach_tsc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/roach_tsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roach_tsc.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "farrow_tile"
lef = "build/farrow_tile/farrow_tile.lef"
gds = "build/farrow_tile/6_final.gds"
lib = { slow = "build/farrow_tile/farrow_tile_SS.lib", typical = "build/farrow_tile/farrow_tile_TT.lib", fast = "build/farrow_tile/farrow_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the scan outputs are tied low or pass through in the RTL"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
