kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "dac_data*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[goal]]
figure = "bench_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_latency_cycles"
max = 17

[[goal]]
figure = "bench_correlation_cycles"
max = 1024

[[goal]]
figure = "die_area_um2"
max = 182000
