# Roach-TSC top timing view

source flow/roach_tsc/views_read.tcl
set start [clock seconds]
set views $::env(VIEW_DIR)
file mkdir $views

# Take the output loads off and read the parasitics again
# The reduced parasitics keep the SDC's load once timed, and the model adds
# the table's load on top, so every clock-to-output arc would count it twice
# (10 ps on dac_data at SS).
set_load 0 [all_outputs]
read_spef $build/6_final.spef

write_timing_model -library_name roach_tsc_$corner -cell_name roach_tsc $views/roach_tsc_$corner.lib
puts "STAGE timing model written to $views/roach_tsc_$corner.lib"
stage_done views_timing_$corner $start
