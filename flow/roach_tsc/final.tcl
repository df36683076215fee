# Roach-TSC top final database, parasitics and netlist

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
source flow/common/fill.tcl
set start [clock seconds]
set reports $build/reports

# Start from the threshold-voltage ECO of the routed database unless told
# otherwise (TOP_FINAL_SOURCE=6_eco for the hold ECO's)
set final_source [env_or TOP_FINAL_SOURCE 6_vt]
read_db $build/$final_source.odb

# Check antennas on the routed wires
check_antennas -report_file $reports/6_route_antenna.rpt

# Fill the empty sites
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the hand-off database and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract the routed wires
# M8 and M9 carry only power, and the platform's tables give them no
# resistance, so they are set to the extraction rules' values first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# Write the constraints against the extracted wires
# The port budgets' reference register is chosen as the SDC is read, so the
# parasitics come first.
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/roach_tsc.func.sdc
write_sdc $build/6_final.sdc
stage_done final $start
