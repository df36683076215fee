# Farrow tile power recovery, sizing

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
source eco/power_sizing.tcl
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)
set reports $eco_build/reports
file mkdir $reports

# Read the released tile with the threshold voltages of the ECO
# RVT enters here only, so that no stage of release 1.0 reads its views.
read_db [env_or POWER_START_DB $build/6_final.odb]
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT SLVT RVT} {
    foreach lib [liberty_files $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
}
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]

# Start an incremental global route
# Every master swap marks its nets for the global router, which must be
# running by then.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
global_route -start_incremental

# Keep the clock network, the registers and the port logic as released
# The port logic sets the tile's timing view, which the top was closed
# against, and the clock cells set the insertion that the chip was built
# around.
set frozen [frozen_cells $block]
puts "POWER [dict size $frozen] cells kept as released"

# Size down by slack
size_down $block $frozen $reports/power_tile_sizing.tsv [env_or POWER_SETUP_FLOOR 15.0] 15.0 [env_or POWER_THRESHOLDS {120 80 55 40 30 22}]
stage_done power_sizing $start
write_db $eco_build/6_sized.odb
