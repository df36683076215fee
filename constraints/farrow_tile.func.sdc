# Farrow tile, functional mode

# dac_clk
create_clock -name dac_clk -period 889 [get_ports dac_clk]
set_clock_uncertainty -setup 27 [get_clocks dac_clk]
set_clock_uncertainty -hold 8 [get_clocks dac_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# The timing model session sets timing_model_view, because write_timing_model
# would add the driving cell's delay into every arc of the tile's view.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dac_clk]

# Sample, configuration, control and scan inputs
# rst_n is a synchronous reset and is timed as a dac_clk input like the rest.
# scan_en and test_mode stay free, so that shift paths are timed and repaired
# together with the functional ones.
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Sample and scan outputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
