# Farrow tile routing

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
set start [clock seconds]
set reports $build/reports
file mkdir $reports

read_db $build/6_cts.odb
read_corners {SS FF}
apply_dont_use
set_layer_parasitics

# Route globally
set_global_routing_layer_adjustment M2-M5 $route_layer_adjustment
global_route -congestion_iterations 100 -congestion_report_file $reports/6_route_congestion.rpt -verbose
stage_done global_route $start

# Source the constraints on the global routes
# The port budgets' reference register is chosen as the SDC is read, so the
# parasitics come first.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $func_sdc

# Repair what the global routes show
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

# Route globally again over the repaired placement
# The incremental router stopped on congestion that a full run clears.
global_route -congestion_iterations 100 -congestion_report_file $reports/6_route_congestion_after_repair.rpt
estimate_parasitics -global_routing
set report_stage 6_global_route
source flow/farrow_tile/report.tcl
stage_done global_route_repair $start

# Route in detail
set_thread_count $route_threads
detailed_route \
  -output_drc $reports/6_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
stage_done detailed_route $start

write_db $build/6_route.odb
stage_done route $start
