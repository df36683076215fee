# Roach-TSC top power recovery, routing

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
source flow/common/fill.tcl
source eco/power_sizing.tcl
source eco/power_reroute.tcl
source eco/power_edges.tcl
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)
set reports $eco_build/reports

read_db $eco_build/6_sized.odb
foreach corner {SS FF} {
  foreach lib [liberty_files $corner RVT] {
    read_liberty -corner $corner $lib
  }
}
set block [ord::get_db_block]

# The recovered tile's abstract, where it blocks more than release 1.0's
# (eco/power_edges.tcl): the difference joins the database's tile master
# before the global route starts, so that both routers see it.
set master [[ord::get_db] findMaster farrow_tile]
set added [grow_obstructions $master $tile_views/farrow_tile.lef]
puts "POWER farrow_tile: [llength [concat {*}[dict values $added]]] boxes added on [join [dict keys $added] {, }]"

# Route the nets of the resized cells and pads again, and the nets within
# 0.1 um of the added boxes
# Run power-top-3 routed those last in a stage of its own, with a second
# detailed route of 1,990 s. The clock nets' spacing rules are set aside
# for the detailed route, as in the lane hold ECO, and restored after it.
set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer} -clock $clock_routing_layers
set_global_routing_layer_adjustment ${top_min_routing_layer}-${top_max_routing_layer} $route_layer_adjustment
global_route -start_incremental
reroute_resized $block [list $reports/power_top_pad_cells.tsv $reports/power_top_sizing.tsv] $reports/6_rerouted_nets.txt
set near [nets_at_obstructions $block [tile_strips $block farrow_tile $added] [expr {round(0.1 * [$block getDbUnitsPerMicron])}]]
set channel [open $reports/6_edge_nets.txt w]
puts $channel [join [lsort [lmap net $near {$net getName}]] "\n"]
close $channel
foreach net $near {
  odb::dbWire_destroy [$net getWire]
}
puts "POWER [llength $near] more nets within 0.1 um of the added boxes lose their wires"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
stage_done eco_global_route $start

set_thread_count $route_threads
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
foreach pair $ruled_nets {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
stage_done eco_route $start
write_db $eco_build/6_routed.odb

# Fill the sites that the smaller cells left
# The filler placement needs fillers of every flavour that stands in the
# rows, and RVT cells now stand there too.
lappend fill_cells FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
check_antennas -report_file $reports/6_antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the filled top
# The relink stage (eco/power_top_relink.tcl) reads its DEF against the
# recovered tile's abstract. Extraction drops the detailed router's patches from the database of its
# session, as the top's threshold-voltage ECO found in release 1.0's
# routing. Runs power-tile-2 and power-top-3 extracted and repaired in the
# route stage's session, and sign-off found 12,495 and 18,314 V1.M2.EN.2
# markers where the patches were missing. Extraction
# (eco/power_extract.tcl) and the repair (eco/power_top_repair.tcl)
# therefore run in sessions of their own.
write_db $eco_build/6_filled.odb
write_def $eco_build/6_filled.def
stage_done eco $start
