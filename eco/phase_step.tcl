# Phase step ECO on release 1.1's changed top

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
source flow/common/fill.tcl
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)
set reports $eco_build/reports
file mkdir $reports

read_db $build/6_final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc constraints/roach_tsc.func.sdc

# Index the registers by name
# Yosys names a flop after its register and appends its cell type, as in
# capture.pair_step[0]$_DFF_P_, so a register is found by that prefix.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$_} $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  set found [dict get [dict merge [dict create $name {}] $::registers] $name]
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name in the start database"
  }
  return [lindex $found 0]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match DFF* [$master getName]] || [string match SDF* [$master getName]]
    || [string match ICG* [$master getName]] || [string match DHL* [$master getName]] || [string match DLL* [$master getName]]}]
}

# Return the registers that a cell's output reaches through logic
proc cone_ends {inst} {
  set ends [dict create]
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set next [$load getInst]
        if {[$load isOutputSignal] || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        if {[is_sequential $next]} {
          dict set ends [$next getName] 1
        } else {
          lappend queue $next
        }
      }
      foreach bterm [[$output getNet] getBTerms] {
        dict set ends port:[$bterm getName] 1
      }
    }
  }
  return [dict keys $ends]
}

# Sort a load as the correlator's, the capture unit's own, or both
proc load_side {iterm} {
  set inst [$iterm getInst]
  if {[is_sequential $inst]} {
    return [expr {[string match correlation.* [$inst getName]] && [[$iterm getMTerm] getName] ne "SI" ? "pass" : "capture"}]
  }
  set sides [lsort -unique [lmap end [cone_ends $inst] {expr {[string match correlation.* $end] ? "pass" : "capture"}}]]
  return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "both"}]
}

# Registers that the mend reads and follows
# The compute reset comes from the last stage of its synchronizer, whose
# QN is high during reset.
set reset_root [[[register capture.count_gate.reset_n] findITerm QN] getNet]
set step_flops {}
set phase_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend step_flops [register "capture.pair_step\\\[$bit\\\]"]
  lappend phase_flops [register "capture.first_phase\\\[$bit\\\]"]
}

# Start the incremental global route ahead of the edits
set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer} -clock $clock_routing_layers
set_global_routing_layer_adjustment ${top_min_routing_layer}-${top_max_routing_layer} $route_layer_adjustment
global_route -start_incremental

# Add the step registers beside the first phase registers
# Each takes the first phase register's gated clock and scan enable, so it
# loads at the end of a selection. The names and reset values are those of
# the synthesized mended top, so that equivalence pairs them.
set reset_values {1 0 0 1}
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set touched_nets [dict create]
set new_cells {}
set step_flops_new {}
for {set bit 0} {$bit < 4} {incr bit} {
  set kind [lindex {{$_SDFF_PN0_} {$_SDFF_PN1_}} [lindex $reset_values $bit]]
  set flop [odb::dbInst_create $block $flop_master "capture.phase_step\\\[$bit\\\]$kind"]
  set phase_flop [lindex $phase_flops $bit]
  foreach pin {CLK SE} {
    set net [[$phase_flop findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
  }
  set state [odb::dbNet_create $block phase_step_n_$bit]
  [$flop findITerm QN] connect $state
  dict set touched_nets [$state getName] $state
  lappend step_flops_new $flop
  lappend new_cells $flop
}

# Move the correlator's loads of the product register to the step registers
# A buffer or inverter that serves both sides is copied, and the copy takes
# the correlator's loads below it.
set moved_loads 0
set copied 0
proc split_loads {net new_net} {
  global block touched_nets new_cells moved_loads copied
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set side [load_side $iterm]
    if {$side eq "pass"} {
      $iterm disconnect
      $iterm connect $new_net
      incr moved_loads
      dict set touched_nets [$net getName] $net
      dict set touched_nets [$new_net getName] $new_net
    } elseif {$side eq "both"} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        error "[$inst getName] ([$master getName]) serves both the correlator and the capture unit"
      }
      set copy [odb::dbInst_create $block $master phase_step_copy_[incr copied]]
      set copy_net [odb::dbNet_create $block [$copy getName]_out]
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output_net [$pin getNet]
          [$copy findITerm [[$pin getMTerm] getName]] connect $copy_net
        } elseif {[[$pin getMTerm] getSigType] eq "SIGNAL"} {
          [$copy findITerm [[$pin getMTerm] getName]] connect $new_net
        }
      }
      lappend new_cells $copy
      dict set touched_nets [$new_net getName] $new_net
      dict set touched_nets [$copy_net getName] $copy_net
      split_loads $output_net $copy_net
    }
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  set old_net [[[lindex $step_flops $bit] findITerm QN] getNet]
  split_loads $old_net [[[lindex $step_flops_new $bit] findITerm QN] getNet]
}
if {$moved_loads == 0} {
  error "no correlator load found on the product register"
}
puts "ECO $moved_loads correlator loads moved to the step registers, $copied buffers or inverters copied"

# Load the step registers from the product register, or the reset values
# QN of the product register carries the inverted product, so a bit that
# resets to 0 takes NOR2(reset, QN) and one that resets to 1 takes
# NAND2(!reset, QN).
set reset_net [odb::dbNet_create $block phase_step_reset_n]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] phase_step_logic_reset]
[$inverter findITerm A] connect $reset_root
[$inverter findITerm Y] connect $reset_net
lappend new_cells $inverter
dict set touched_nets [$reset_root getName] $reset_root
dict set touched_nets [$reset_net getName] $reset_net
for {set bit 0} {$bit < 4} {incr bit} {
  set product_n [[[lindex $step_flops $bit] findITerm QN] getNet]
  if {[lindex $reset_values $bit]} {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L] phase_step_logic_$bit]
    [$gate findITerm A] connect $reset_net
  } else {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster NOR2x1_ASAP7_75t_L] phase_step_logic_$bit]
    [$gate findITerm A] connect $reset_root
  }
  [$gate findITerm B] connect $product_n
  set next [odb::dbNet_create $block phase_step_next_$bit]
  [$gate findITerm Y] connect $next
  [[lindex $step_flops_new $bit] findITerm D] connect $next
  lappend new_cells $gate
  dict set touched_nets [$product_n getName] $product_n
  dict set touched_nets [$next getName] $next
}

# Take the compute reset from the branch of its tree nearest the registers
# The walk follows buffers from the root, so every branch carries the reset.
lassign [centre_of [lindex $phase_flops 0]] target_x target_y
set best $reset_root
set best_distance 1e18
set queue [list $reset_root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lassign [centre_of $inst] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
if {$best ne $reset_root} {
  foreach iterm [$reset_root getITerms] {
    if {[string match phase_step_logic_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $best
    }
  }
  dict unset touched_nets [$reset_root getName]
  dict set touched_nets [$best getName] $best
}
puts "ECO compute reset taken from [$best getName]"

# Link each step register into the scan chain ahead of its first phase register
for {set bit 0} {$bit < 4} {incr bit} {
  set link [[lindex $phase_flops $bit] findITerm SI]
  set chain_net [$link getNet]
  set flop [lindex $step_flops_new $bit]
  $link disconnect
  $link connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $chain_net
  dict set touched_nets [$chain_net getName] $chain_net
}
puts "ECO step registers linked into the scan chains ahead of the first phase registers"

# Place each new cell at the mean of the cells that it shares nets with
# A net with many loads pulls only by its driver.
set positions [dict create]
foreach inst $new_cells {
  dict set positions [$inst getName] [centre_of [lindex $phase_flops 0]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set points {}
      set driver {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set point [expr {[dict exists $positions [$other_inst getName]] ? [dict get $positions [$other_inst getName]] : [centre_of $other_inst]}]
        lappend points $point
        if {[$other isOutputSignal]} {
          set driver [list $point]
        }
      }
      if {[llength $points] > 8 && [llength $driver]} {
        set points $driver
      }
      foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Clear filler and decap cells where the new cells go
set clear_margin [expr {round([env_or ECO_CLEAR_MARGIN 4.0] * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach cell $new_cells {
    lassign [dict get $positions [$cell getName]] x y
    if {[$box xMax] > $x - $clear_margin && [$box xMin] < $x + $clear_margin
        && [$box yMax] > $y - $clear_margin && [$box yMin] < $y + $clear_margin} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "ECO $removed filler and decap cells removed"

# Legalize the new cells with every start cell fixed
apply_placement_padding
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
set moved 0.0
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  lassign [centre_of $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "ECO %d new cells legalized at most %.1f um from their places" [llength $new_cells] [expr {$moved / double($dbu)}]]
stage_done eco_place $start

# Time the changed endpoints in both modes
# They are the step registers' data and scan inputs and the registers
# that the moved loads reach. Shift mode leaves test_mode free, as the
# flow's shift hold session does, so that gated registers are timed.
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set endpoint_pins {}
foreach flop [concat $step_flops_new $phase_flops] {
  lappend endpoint_pins "[$flop getName]/D" "[$flop getName]/SI"
}
foreach flop $step_flops_new {
  foreach load [[[$flop findITerm QN] getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    set ends [expr {[is_sequential $load_inst] ? [list [$load_inst getName]] : [cone_ends $load_inst]}]
    foreach end $ends {
      set end_inst [$block findInst $end]
      if {$end_inst ne "NULL" && [$end_inst findITerm D] ne "NULL"} {
        lappend endpoint_pins "$end/D"
      }
    }
  }
}
set endpoint_pins [lsort -unique $endpoint_pins]
puts "ECO [llength $endpoint_pins] endpoint pins timed"
proc endpoint_slacks {mode} {
  global endpoint_pins
  read_sdc constraints/roach_tsc.$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }
  set slacks [dict create]
  foreach pin $endpoint_pins {
    set setup 1e9
    set hold 1e9
    foreach corner {SS FF} {
      foreach path [find_timing_paths -to [get_pins $pin] -path_delay min -corner $corner] {
        set hold [expr {min($hold, [get_property $path slack])}]
      }
      foreach path [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner] {
        set setup [expr {min($setup, [get_property $path slack])}]
      }
    }
    dict set slacks $pin [list $setup $hold]
  }
  return $slacks
}
proc report_endpoints {label} {
  foreach mode {func shift} {
    set worst_setup 1e9
    set worst_hold 1e9
    set setup_pin -
    set hold_pin -
    dict for {pin slacks} [endpoint_slacks $mode] {
      lassign $slacks setup hold
      if {$setup < $worst_setup} {
        set worst_setup $setup
        set setup_pin $pin
      }
      if {$hold < $worst_hold} {
        set worst_hold $hold
        set hold_pin $pin
      }
    }
    puts [format "ECO %s %s: worst setup %.1f ps at %s, worst hold %.1f ps at %s" $label $mode \
      $worst_setup $setup_pin $worst_hold $hold_pin]
  }
  read_sdc constraints/roach_tsc.func.sdc
}
report_endpoints placed

# Buffer the changed endpoints whose hold is short
# A BUFx2 adds about 10 ps at FF. Only pins with setup to spare are
# buffered, and every buffer is legalized with the start cells fixed.
set eco_hold_margin [env_or ECO_HOLD_MARGIN 10.0]
set hold_buffers {}
foreach mode {func shift} {
  for {set round 1} {$round <= 3} {incr round} {
    set added 0
    dict for {pin slacks} [endpoint_slacks $mode] {
      lassign $slacks setup hold
      if {$hold >= $eco_hold_margin} {
        continue
      }
      if {$setup < 30.0} {
        puts [format "ECO %s: hold %.1f ps, setup %.1f ps, left as it is" $pin $hold $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set name phase_step_hold_[expr {[llength $hold_buffers] + 1}]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      lappend hold_buffers $buffer
      lappend new_cells $buffer
      foreach buffer_iterm [$buffer getITerms] {
        set net [$buffer_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched_nets [$net getName] $net
        }
      }
      puts [format "ECO %s %s: hold %.1f ps, setup %.1f ps, buffer %s" $mode $pin $hold $setup $name]
      incr added
    }
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
read_sdc constraints/roach_tsc.func.sdc
report_endpoints buffered
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "ECO [llength $new_cells] cells added in all, [llength $hold_buffers] of them hold buffers"
write_db $eco_build/eco_place.odb
stage_done eco_timing $start

# Collect the nets whose wires cross a new cell on M1 or M2
# The router keeps a net that has wires as it is in its first passes, so a
# wire left over a new cell's pins is a violation that only later passes
# clear. A via counts by its lower layer, and each cell is widened by a site.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set windows [lmap inst $new_cells {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]
}]
set crossing_nets [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  $paths begin $wire
  set crossing 0
  while {!$crossing && [$paths getNextPath $path]} {
    while {!$crossing && [$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} {
        continue
      }
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          set crossing 1
          break
        }
      }
    }
  }
  if {$crossing} {
    dict set crossing_nets [$net getName] $net
  }
}
puts "ECO [dict size $touched_nets] nets changed or added, [dict size $crossing_nets] more cross the new cells"

# Route the changed nets again
# The clock nets' spacing rules are set aside for the detailed route, as in
# the flow's hold ECO, and restored after it.
set rerouted [dict merge $touched_nets $crossing_nets]
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $reports/6_rerouted_nets.txt w]
puts $channel [join [lsort [dict keys $rerouted]] "\n"]
close $channel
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

# Fill again and write the mended top
check_antennas -report_file $reports/6_antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v

# Extract the routed wires and time the changed endpoints
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_build/6_final.spef
}
read_sdc constraints/roach_tsc.func.sdc
report_endpoints routed
write_sdc $eco_build/6_final.sdc
stage_done eco $start
