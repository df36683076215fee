# Farrow tile, scan shift mode

# dac_clk at the shift rate
create_clock -name dac_clk -period 10000 [get_ports dac_clk]
set_clock_uncertainty -setup 27 [get_clocks dac_clk]
set_clock_uncertainty -hold 8 [get_clocks dac_clk]

# Scan mode
# Hold scan_en and test_mode at 1: every flop then takes its scan input and
# every clock gate is open, which is the shift path under test.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dac_clk]

# Scan, sample, configuration and control inputs
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Scan and sample outputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
