# Flat timing of the whole hierarchy

source tests/layout/flat_read.tcl
source tests/layout/flat_link.tcl
set out $::env(LAYOUT_OUT)
file mkdir $out
set label ${mode}_$corner

# Time both checks
puts "FLAT timing $mode at $corner"
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "FLAT %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Count registers that no clock reaches
set registers [llength [all_registers]]
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -clock $clock]]
}
puts "FLAT $registers registers, $clocked clocked"

# Write the worst paths
set report $out/flat_$label.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
puts "FLAT worst paths in $report"
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "FLAT worst %s path %s to %s, slack %.1f ps" $side \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}

# List the nets without full parasitics
set listing [open $out/flat_$label.unannotated w]
puts $listing [join $missing "\n"]
close $listing

# Report the worst slack across each tile's boundary
# The slack at the input pins of the first cells beyond each tile pin covers
# the paths that cross there, which only a flat run sees with the real clock
# arrival on both sides. It is the timer's pin slack, which can differ from
# a path report by some ps of clock reconvergence credit, so these figures
# locate misses and the verdict rests on the endpoint slacks. The clock pin
# is left out, because every path of the tile starts from its tree. A net
# can reach several tiles, so only the cells on the far side of this tile's
# boundary count, and the search goes on through other tiles' pins.
proc boundary_slack {tile direction} {
  set prefix [get_full_name $tile]/
  set pins {}
  foreach pin [get_pins -of_objects $tile -filter "direction == $direction"] {
    if {[get_full_name $pin] ne "${prefix}dac_clk"} {
      lappend pins $pin
    }
  }
  set worst [dict create max INF min INF]
  set frontier $pins
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach load [get_fanout -from $frontier -pin_levels 1 -flat] {
      set name [get_full_name $load]
      if {[dict exists $seen $name] || [get_property $load direction] ne "input"} {
        continue
      }
      dict set seen $name 1
      if {[get_property $load is_hierarchical]} {
        lappend next $load
        continue
      }
      set inside [string equal -length [string length $prefix] $prefix $name]
      if {$inside != ($direction eq "input")} {
        continue
      }
      foreach side {max min} {
        set slack [get_property $load slack_$side]
        if {$slack ne "INF" && ([dict get $worst $side] eq "INF" || $slack < [dict get $worst $side])} {
          dict set worst $side $slack
        }
      }
    }
    set frontier $next
  }
  return [lmap side {max min} {
    expr {[dict get $worst $side] eq "INF" ? "none" : [format %.1f [dict get $worst $side]]}
  }]
}

puts [format "FLAT %s %s %-16s %10s %10s %10s %10s" $mode $corner tile "in setup" "in hold" "out setup" "out hold"]
foreach tile $tiles {
  puts [format "FLAT %s %s %-16s %10s %10s %10s %10s" $mode $corner [get_full_name $tile] \
    {*}[boundary_slack $tile input] {*}[boundary_slack $tile output]]
}

# Record the figures for the summary
set figures [open $out/flat_$label.tsv w]
foreach {key value} [list mode $mode corner $corner \
    setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns \
    cells [sta::network_leaf_instance_count] registers $registers clocked_registers $clocked \
    parasitics_missing $parasitics_missing clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}] \
    seconds [expr {[clock seconds] - $session_start}]] {
  puts $figures "$key\t$value"
}
close $figures
puts "FLAT done in [expr {[clock seconds] - $session_start}] s"
