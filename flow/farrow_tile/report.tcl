# Farrow tile placement reports

if {![info exists report_stage]} {
  set report_stage 5_place
}
set report_file $reports/$report_stage.rpt
set report [open $report_file w]

proc note {channel text} {
  puts $text
  puts $channel $text
}

# Slack at each corner
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
  set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
  note $report [format "TIMING %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $corner [expr {min(0, $setup) * 1e12}] [expr {$setup_tns * 1e12}] [expr {min(0, $hold) * 1e12}] [expr {$hold_tns * 1e12}]]
  note $report [format "TIMING %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
close $report

# Worst paths, overall and between registers
report_checks -path_delay max -group_path_count 5 -format end -scenes SS >> $report_file
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -format end -scenes SS >> $report_file
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -scenes FF -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Area, utilization and threshold voltage share
report_design_area
set report [open $report_file a]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create LVT 0 SLVT 0 other 0]
set cell_area 0.0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr masters $name
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note $report [format "AREA die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, utilization %.1f%%" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area [expr {100 * $cell_area / $core_area}]]
note $report [format "CELLS %d placed without taps, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts LVT] [dict get $counts SLVT] \
  [expr {100.0 * [dict get $counts SLVT] / $cells}]]
puts $report "\nCell usage"
foreach name [lsort [dict keys $masters]] {
  puts $report [format "  %-28s %6d" $name [dict get $masters $name]]
}
close $report
