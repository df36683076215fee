# Roach-TSC functional mode
# Times are in ps and loads in fF.

# Clocks
create_clock -name dac_clk -period 889 [get_ports dac_clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, which stands in at every corner, so its
# delays are derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# The timing view session sets timing_model_view, because write_timing_model
# would add the driving cell's delay into every arc of the top's view.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set dac_outside [at_mean_arrival dac_clk]
set fab_outside [at_mean_arrival fab_clk]

# Sample input
set sample_inputs [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$dac_outside -max 356 $sample_inputs
set_input_delay {*}$dac_outside -min 0 $sample_inputs

# Sub-DAC outputs
set_output_delay {*}$dac_outside -max 400 [get_ports {dac_data[*]}]
set_output_delay {*}$dac_outside -min 0 [get_ports {dac_data[*]}]

# Observation input
set observation_inputs [get_ports {obs_data[*] obs_valid}]
set_input_delay {*}$dac_outside -max 445 $observation_inputs
set_input_delay {*}$dac_outside -min 0 $observation_inputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 1800 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1800 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Compute reset
set_input_delay {*}$dac_outside 0 [get_ports dac_rst_n]
# dac_rst_n is asynchronous at the pin and reaches only its two-flop reset
# synchronizer, so one compute cycle bounds it instead of a budget.
set_max_delay 889 -ignore_clock_latency -from [get_ports dac_rst_n]
# The asynchronous reset has no hold relation to dac_clk.
set_false_path -hold -from [get_ports dac_rst_n]

# Fabric to compute crossing
# The request, the fabric reset and the register data that the handshake
# holds stable reach dac_clk through two-flop synchronizers or behind them,
# and one compute cycle bounds the skew between their bits.
set_max_delay 889 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks dac_clk]
# Hold has no meaning between the unrelated clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks dac_clk]
# ahb_hresetn also enters its dac_clk reset synchronizer straight from the
# port. Its bound counts from the fabric edge, so it is the port's 1.8 ns
# input delay plus one compute cycle.
set_max_delay 2689 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks dac_clk]

# Compute to fabric crossing
# The acknowledge reaches fab_clk through a two-flop synchronizer, with the
# read data and error bit held stable behind it, and one compute cycle
# bounds them.
set_max_delay 889 -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks fab_clk]
# Hold has no meaning between the unrelated clocks.
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks fab_clk]

# Scan mode inputs
# scan_en and test_mode are left free of case analysis here, so that the
# flow repairs hold on the shift paths too. The shift mode holds them at 1.
set scan_mode_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$dac_outside 0 $scan_mode_inputs
set_input_delay {*}$fab_outside 0 -add_delay $scan_mode_inputs
# Both are static in functional operation and change only between shift
# and capture, while the tester waits, so four compute cycles bound them
# instead of a budget.
set_max_delay 3556 -ignore_clock_latency -from $scan_mode_inputs
# The tester changes them only with the clocks stopped.
set_false_path -hold -from $scan_mode_inputs

# Scan chains
# Chains 0 to 18 run on dac_clk and chain 19 on fab_clk. They are idle in
# functional operation, and their budgets leave the tester a third of a
# compute cycle.
set scan_dac_inputs {}
set scan_dac_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_dac_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_dac_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$dac_outside -max 300 $scan_dac_inputs
set_input_delay {*}$dac_outside -min 0 $scan_dac_inputs
set_output_delay {*}$dac_outside -max 300 $scan_dac_outputs
set_output_delay {*}$dac_outside -min 0 $scan_dac_outputs
set_input_delay {*}$fab_outside -max 1000 [get_ports {scan_in[19]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fab_outside -max 1000 [get_ports {scan_out[19]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[19]}]

# The scan ports carry data only in shift mode, whose constraints time them
# at 10 ns. In functional mode no scan input is captured and no scan output
# is sampled, so the budgets above stay for the record and the paths are
# cut. Each scan_in reaches only the SI pin that starts its chain, and each
# scan_out is driven only by its chain's last flop, as check-scan-top shows.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

