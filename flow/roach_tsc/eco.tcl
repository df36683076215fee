# Roach-TSC top hold ECO on the routed database
#
# Hold misses left after routing are mended by delay buffers ahead of the
# failing register pins. Each buffer is placed beside its pin, every other
# cell stays where it is, and only the nets that a buffer splits are routed
# again. The stage reads the threshold-voltage ECO's database and the
# parasitics that eco_vt_extract.tcl wrote in a session of its own: an
# extraction in this session would drop the routed wires' patches, and the
# detailed route of the first ECO stage (run top-route-3), which extracted
# here, broke down with 296,032 violations.

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
set start [clock seconds]
set reports $build/reports

read_db $build/6_vt.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_route.spef
}

# Hold misses between registers, in one mode
# Paths from the ports are left out: their budgets follow the mean clock
# arrival, and this session reads the SDC before the parasitics, so its
# reference register is chosen on arrivals without wire delay (run
# exp-clock3). In run make-signoff-3 this session read sample_data[57] to
# its register at -4.2 ps at FF, which sign-off met. Shift mode leaves test_mode free, as the shift hold session
# does, so that gated registers are timed.
proc hold_misses {mode margin} {
  read_sdc constraints/roach_tsc.$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }
  set misses [dict create]
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      if {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
        continue
      }
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

# Add a buffer ahead of each pin until its slack reaches the margin
# A BUFx2 adds about 10 ps at FF. The pin's setup slack must keep the
# buffer's delay at SS and the margin.
set eco_hold_margin 3.0
set eco_buffer BUFx2_ASAP7_75t_L
set eco_rounds 4
set added 0
set split_nets [dict create]
foreach mode {func shift} {
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set misses [hold_misses $mode $eco_hold_margin]
    puts "ECO $mode round $round: [dict size $misses] register pins under $eco_hold_margin ps of hold slack"
    if {[dict size $misses] == 0} {
      break
    }
    dict for {pin slack} $misses {
      set setup [get_property [get_pins $pin] slack_max]
      if {$setup < 30.0} {
        puts [format "ECO %s: hold %.1f ps, setup %.1f ps, left as it is" $pin $slack $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set net [$iterm getNet]
      dict set split_nets [$net getName] $net
      lassign [[$iterm getInst] getLocation] x y
      set name eco_hold_[incr added]
      insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      puts [format "ECO %s: hold %.1f ps, setup %.1f ps, buffer %s" $pin $slack $setup $name]
    }
  }
}
read_sdc constraints/roach_tsc.func.sdc

# Legalize the new buffers only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "ECO $added hold buffers on [dict size $split_nets] nets"

# Route the split nets again
if {$added > 0} {
  set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer} -clock $clock_routing_layers
  set_global_routing_layer_adjustment ${top_min_routing_layer}-${top_max_routing_layer} $route_layer_adjustment
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set split_nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $split_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
  set_thread_count $route_threads
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
stage_done eco_route $start

write_db $build/6_eco.odb
stage_done eco $start
