# Roach-TSC top power recovery, sizing and clock pads

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
source flow/roach_tsc/clock_tree.tcl
source eco/power_sizing.tcl
source eco/power_pads.tcl
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)
set start_build $::env(START_BUILD_DIR)
set reports $eco_build/reports
file mkdir $reports

# Read release 1.1's top with the threshold voltages of the ECO
# RVT enters here only, so that no stage of release 1.0 or 1.1 reads its
# views.
read_db $start_build/6_final.odb
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach corner {SS FF} {
  foreach lib [liberty_files $corner RVT] {
    read_liberty -corner $corner $lib
  }
}
foreach corner {SS FF} {
  read_spef -corner $corner $start_build/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/roach_tsc.func.sdc
set block [ord::get_db_block]

# Start an incremental global route
set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer} -clock $clock_routing_layers
set_global_routing_layer_adjustment ${top_min_routing_layer}-${top_max_routing_layer} $route_layer_adjustment
global_route -start_incremental

# Keep the clock network, the registers, the port logic and the lane hold gate
set frozen [frozen_cells $block {dac_rst_n ahb_hresetn scan_en test_mode} {clock_pad_lane_hold* lane_hold_hold_*}]
puts "POWER [dict size $frozen] cells kept as released"

# Lighten the clock pad chains of the groups without port registers
repad_chains $block $reports/power_top_pads.tsv $reports/power_top_pad_cells.tsv
stage_done power_pads $start

# Size down by slack
size_down $block $frozen $reports/power_top_sizing.tsv [env_or POWER_SETUP_FLOOR 15.0] 15.0 [env_or POWER_THRESHOLDS {80 50 30 20}]
stage_done power_sizing $start
write_db $eco_build/6_sized.odb
