# Roach-TSC scan shift mode
# Times are in ps and loads in fF.

# Clocks
create_clock -name dac_clk -period 10000 [get_ports dac_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift
# Hold scan enable at 1 for the whole of scan shift.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode at 1, which opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains
# Chains 0 to 18 shift on dac_clk and chain 19 on fab_clk. The tester drives
# and samples them at 20% of the shift period.
set scan_dac_inputs {}
set scan_dac_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_dac_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_dac_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$dac_outside -max 2000 $scan_dac_inputs
set_input_delay {*}$dac_outside -min 0 $scan_dac_inputs
set_output_delay {*}$dac_outside -max 2000 $scan_dac_outputs
set_output_delay {*}$dac_outside -min 0 $scan_dac_outputs
set_input_delay {*}$fab_outside -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[19]}]

# Functional ports
# They keep their functional budgets, so that every port stays timed.
set sample_inputs [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$dac_outside -max 356 $sample_inputs
set_input_delay {*}$dac_outside -min 0 $sample_inputs
set_output_delay {*}$dac_outside -max 400 [get_ports {dac_data[*]}]
set_output_delay {*}$dac_outside -min 0 [get_ports {dac_data[*]}]
set observation_inputs [get_ports {obs_data[*] obs_valid}]
set_input_delay {*}$dac_outside -max 445 $observation_inputs
set_input_delay {*}$dac_outside -min 0 $observation_inputs
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 1800 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1800 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Compute reset
set_input_delay {*}$dac_outside 0 [get_ports dac_rst_n]
# dac_rst_n is asynchronous at the pin and reaches only its two-flop reset
# synchronizer, so one shift period bounds it instead of a budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports dac_rst_n]
# The asynchronous reset has no hold relation to dac_clk.
set_false_path -hold -from [get_ports dac_rst_n]

# Crossings
# The clocks stay unrelated in shift, and no chain crosses between them.
# What remains of the functional crossings into dac_clk is bounded to one
# shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks dac_clk]
# Hold has no meaning between the unrelated clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks dac_clk]
# ahb_hresetn enters its dac_clk synchronizer from the port, so its bound
# adds the port's 1.8 ns input delay.
set_max_delay 11800 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks dac_clk]
# What remains of the functional crossings into fab_clk is bounded to one
# shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks fab_clk]
# Hold has no meaning between the unrelated clocks.
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks fab_clk]
