# Roach-TSC top power recovery, setup repair on the routed and extracted top

source flow/roach_tsc/setup.tcl
source eco/power_sizing.tcl
source eco/power_repair.tcl
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)
set reports $eco_build/reports

# Read the top with the recovered tile's abstract (eco/power_top_relink.tcl)
# The flow's extraction gives the vias their resistance, as sign-off's
# does, so one round on its parasitics serves (run power-top-3 needed a
# second round on sign-off's own parasitics before that).
read_db $eco_build/6_relinked.odb
file mkdir $reports
foreach corner {SS FF} {
  foreach lib [liberty_files $corner RVT] {
    read_liberty -corner $corner $lib
  }
}
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $eco_build/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/roach_tsc.func.sdc
write_sdc $eco_build/6_final.sdc

# Repair the paths that the new wires made short
# The floor sessions (eco/power_top_floors.tcl) read the repaired top and
# write the final one.
set frozen [frozen_cells $block {dac_rst_n ahb_hresetn scan_en test_mode} {clock_pad_lane_hold* lane_hold_hold_*}]
repair_setup $block $frozen [env_or POWER_REPAIR_TARGET 5.0] 15.0 $reports/power_top_repair.tsv
write_db $eco_build/6_repaired.odb
foreach corner {SS FF} {
  puts [format "POWER %s worst setup slack %.2f ps, worst hold slack %.2f ps" $corner \
    [worst_path_slack max $corner] [worst_path_slack min $corner]]
}
report_checks -path_delay max -scenes SS -digits 1 > $reports/6_repaired_timing.rpt
report_checks -path_delay min -scenes FF -digits 1 >> $reports/6_repaired_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_repaired_timing.rpt
stage_done repair $start
