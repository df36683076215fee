# Farrow tile power recovery, setup repair on the routed and extracted tile

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
source eco/power_sizing.tcl
source eco/power_repair.tcl
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)
set reports $eco_build/reports

read_db $eco_build/6_filled.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT SLVT RVT} {
    foreach lib [liberty_files $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
}
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $eco_build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
write_sdc $eco_build/6_final.sdc

# Repair the paths that the new wires made short, and write the recovered tile
set frozen [frozen_cells $block]
repair_setup $block $frozen [env_or POWER_REPAIR_TARGET 5.0] 15.0 $reports/power_tile_repair.tsv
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
stage_done repair $start
