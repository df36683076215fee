include = ["signoff/roach_tsc.limits.toml", "signoff/roach_tsc.bumps.toml"]
name = "roach_tsc-phase-step"
design = "build/phase_step/src/designs/roach_tsc_phase_step.json"
patience = 4

[files]
synth = "build/roach_tsc_phase_step/1_synth.v"
odb = "build/roach_tsc_phase_step/6_final.odb"
gds = "build/roach_tsc_phase_step/6_final.gds"

# Release 1.1's changed top is the start of the ECO
[frozen]
start = "build/roach_tsc_lane_hold/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["capture.phase_step*"]
reason = "the ECO adds the four phase step registers, new sinks of dac_clk on the first phase registers' gated clock; filler and decap cells are removed where the new cells go and placed again after routing"

# Size of the change
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1] (transfer or idle) is read"

[[crossing]]
scheme = "synchroniser"
from = ["register_crossing.request", "register_crossing.acknowledge"]
reason = "the register handshake's request and acknowledge, one bit each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["dac_rst_n"]
to = ["compute_reset_synchronizer.first_stage"]
reason = "the compute reset pin enters its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["register_crossing.fabric_reset_synchronizer.first_stage"]
reason = "the fabric reset pin enters the compute side's two-flop synchronizer of it"

[[crossing]]
scheme = "reset"
from = ["capture.count_gate.reset_n"]
reason = "the synchronized compute reset enters the fabric side's two-flop synchronizer of it"

[[crossing]]
scheme = "qualified"
from = ["access_address", "access_write", "access_write_data", "register_crossing.request_tag"]
reason = "the fabric side holds the transfer stable from raising the request until the acknowledge returns, and the compute side loads it only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["register_crossing.answer_data", "register_crossing.answer_error", "register_crossing.acknowledge_tag"]
reason = "the compute side holds its answer stable from raising the acknowledge until the request falls, and the fabric side loads it only after its acknowledge synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held at 0 in functional operation and changes only while the tester has stopped both clocks"
