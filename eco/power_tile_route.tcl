# Farrow tile power recovery, routing

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
source flow/common/fill.tcl
source eco/power_sizing.tcl
source eco/power_reroute.tcl
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)
set reports $eco_build/reports

read_db $eco_build/6_sized.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT SLVT RVT} {
    foreach lib [liberty_files $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
}
set block [ord::get_db_block]

# Route the nets of the resized cells again
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
global_route -start_incremental
set rerouted [reroute_resized $block [list $reports/power_tile_sizing.tsv] $reports/6_rerouted_nets.txt]
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
stage_done eco_global_route $start

set_thread_count $route_threads
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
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

# Write the filled tile
# Extraction drops the detailed router's patches from the database of its
# session, as the top's threshold-voltage ECO found in release 1.0's
# routing. Runs power-tile-2 and power-top-3 extracted and repaired in the
# route stage's session, and sign-off found 12,495 and 18,314 V1.M2.EN.2
# markers where the patches were missing. Extraction
# (eco/power_extract.tcl) and the repair (eco/power_tile_repair.tcl)
# therefore run in sessions of their own.
write_db $eco_build/6_filled.odb
write_def $eco_build/6_filled.def
stage_done eco $start
