# Roach-TSC top routing

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
set start [clock seconds]
set reports $build/reports

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/roach_tsc.func.sdc
source $platform_dir/setRC.tcl
apply_dont_use

# Route globally
# Signals use M2 to M7 and cross the tiles on M6 and M7, whose lower layers
# the tile abstract blocks whole. Clocks use M5 to M7.
set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer} -clock $clock_routing_layers
set_global_routing_layer_adjustment ${top_min_routing_layer}-${top_max_routing_layer} $route_layer_adjustment
global_route -congestion_iterations 100 -congestion_report_file $reports/6_route_congestion.rpt -verbose
stage_done global_route $start

# Repair what the global routes show
estimate_parasitics -global_routing
# Only slew and load are repaired here. Setup repair on global routes ran
# for over ten minutes without progress at the top, so timing is repaired
# by ECO on the routed database instead.
repair_design
detailed_placement -max_displacement {40 110}
check_placement -verbose
global_connect

# Route globally again over the repaired placement
# The incremental router stopped on congestion that a full run clears.
global_route -congestion_iterations 100 -congestion_report_file $reports/6_route_congestion_after_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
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
