# Roach-TSC top power recovery, setup repair on the routed and extracted top

source flow/roach_tsc/setup.tcl
source eco/power_sizing.tcl
source eco/power_repair.tcl
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)
set reports $eco_build/reports

# Read the top with the recovered tile's abstract (eco/power_top_relink.tcl)
# A second round may read a repaired top with sign-off's own parasitics
# (POWER_REPAIR_DB, POWER_REPAIR_SPEF_DIR with SS.spef and FF.spef): run
# power-top-3's sign-off found three endpoints 2.8 ps short at SS that the
# flow's extraction put 5.8 ps above zero. The round writes to
# POWER_REPAIR_OUT.
read_db [env_or POWER_REPAIR_DB $eco_build/6_relinked.odb]
set spef_dir [env_or POWER_REPAIR_SPEF_DIR ""]
set out [env_or POWER_REPAIR_OUT $eco_build]
file mkdir $out/reports
foreach corner {SS FF} {
  foreach lib [liberty_files $corner RVT] {
    read_liberty -corner $corner $lib
  }
}
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner [expr {$spef_dir eq "" ? "$eco_build/6_final.spef" : "$spef_dir/$corner.spef"}]
}
set ::clock_tree_built 1
read_sdc constraints/roach_tsc.func.sdc
write_sdc $out/6_final.sdc

# Repair the paths that the new wires made short, and write the recovered top
set frozen [frozen_cells $block {dac_rst_n ahb_hresetn scan_en test_mode} {clock_pad_lane_hold* lane_hold_hold_*}]
repair_setup $block $frozen [env_or POWER_REPAIR_TARGET 5.0] 15.0 $out/reports/power_top_repair.tsv
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
foreach corner {SS FF} {
  puts [format "POWER %s worst setup slack %.2f ps, worst hold slack %.2f ps" $corner \
    [worst_path_slack max $corner] [worst_path_slack min $corner]]
}
report_checks -path_delay max -scenes SS -digits 1 > $out/reports/6_final_timing.rpt
report_checks -path_delay min -scenes FF -digits 1 >> $out/reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/6_final_timing.rpt
stage_done repair $start
