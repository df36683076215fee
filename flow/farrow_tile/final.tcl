# Farrow tile final database, parasitics and netlist

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
source flow/common/fill.tcl
set start [clock seconds]
set reports $build/reports

read_db $build/6_eco.odb
read_corners {SS FF}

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
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
stage_done extraction $start

# Source the constraints on the extracted wires
# The port budgets' reference register is chosen as the SDC is read, so the
# parasitics come first.
set ::clock_tree_built 1
read_sdc $func_sdc
write_sdc $build/6_final.sdc

# Report
set report_stage 6_final
source flow/farrow_tile/report.tcl
report_clock_skew -scenes SS > $reports/6_final_clock.rpt
report_clock_skew -scenes FF >> $reports/6_final_clock.rpt
report_clock_latency -scenes SS >> $reports/6_final_clock.rpt
report_clock_latency -scenes FF >> $reports/6_final_clock.rpt
stage_done final $start
