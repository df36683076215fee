# Roach-TSC top power recovery, routing

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
source flow/common/fill.tcl
source eco/power_sizing.tcl
source eco/power_repair.tcl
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

# Route the nets of the resized cells and pads again
# The clock nets' spacing rules are set aside for the detailed route, as in
# the lane hold ECO, and restored after it.
set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer} -clock $clock_routing_layers
set_global_routing_layer_adjustment ${top_min_routing_layer}-${top_max_routing_layer} $route_layer_adjustment
global_route -start_incremental
reroute_resized $block [list $reports/power_top_pad_cells.tsv $reports/power_top_sizing.tsv] $reports/6_rerouted_nets.txt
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

# Write the recovered top
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v

# Extract the routed wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_build/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/roach_tsc.func.sdc
write_sdc $eco_build/6_final.sdc

# Repair the paths that the new wires made short, and write the repaired database
set frozen [frozen_cells $block {dac_rst_n ahb_hresetn scan_en test_mode} {clock_pad_lane_hold* lane_hold_hold_*}]
repair_setup $block $frozen [env_or POWER_REPAIR_TARGET 5.0] 15.0 $reports/power_top_repair.tsv
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v
foreach corner {SS FF} {
  puts [format "POWER %s worst setup slack %.2f ps, worst hold slack %.2f ps" $corner \
    [worst_path_slack max $corner] [worst_path_slack min $corner]]
}
report_checks -path_delay max -scenes SS -digits 1 > $reports/6_final_timing.rpt
report_checks -path_delay min -scenes FF -digits 1 >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final_timing.rpt
stage_done eco $start
