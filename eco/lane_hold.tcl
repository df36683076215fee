# Lane hold ECO on release 1.0's top

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
source flow/roach_tsc/clock_tree.tcl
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

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_of {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers that the patch reads or changes
# Yosys names a flop after the net it drives, so some of the RTL's
# registers stand under the names of the top's nets: held_address[5:3] is
# memory_row[2:0], held_address[2] memory_high, held_data[0] and
# held_data[15:2] memory_write_data[32] and [47:34], held_data[1]
# loop_request, and the synchronized compute reset capture.count_gate.reset_n.
set reads [dict create \
  reset_n_n {capture.count_gate.reset_n$_DFF_P_ QN} \
  select_register_n {sequencer.select_register$_SDFF_PN0_ QN} \
  held_address_n\[2\] {sequencer.memory_high$_DFF_P_ QN} \
  held_write_n {sequencer.held_write$_SDFF_PN0_ QN} \
  access_pending_n {sequencer.access_pending$_SDFFE_PP0P_ QN} \
  fabric_running_n {register_crossing.fabric_reset_synchronizer.data_out$_DFF_P_ QN} \
  held_data_n\[1\] {sequencer.loop_request$_DFF_P_ QN}]
foreach bit {3 4 5} {
  dict set reads held_address_n\[$bit\] [list "memory_row\\\[[expr {$bit - 3}]\\\]\$_DFF_P_" QN]
}
foreach bit {0 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict set reads held_data_n\[$bit\] [list "memory_write_data\\\[[expr {$bit + 32}]\\\]\$_DFF_P_" QN]
}
foreach bit {0 1} {
  dict set reads engine_state_n\[$bit\] [list "engine_state\\\[$bit\\\]\$_SDFF_PP0_" QN]
  dict set reads compare_group_n\[$bit\] [list "update.compare_group\\\[$bit\\\]\$_SDFFE_PP0P_" QN]
}
foreach bit {0 1 2} {
  dict set reads memory_countdown_n\[$bit\] [list "sequencer.memory_countdown\\\[$bit\\\]\$_SDFFE_PN0P_" QN]
}
set changes [dict create \
  access_error {access_error$_SDFF_PN0_} \
  access_done {access_done$_SDFF_PN0_} \
  access_pending {sequencer.access_pending$_SDFFE_PP0P_}]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set changes read_data\[$bit\] "access_read_data\\\[$bit\\\]\$_SDFF_PN0_"
}
for {set column 0} {$column < 4} {incr column} {
  foreach decision {raise lower} {
    dict set changes $decision\[$column\] "update.column\\\[$column\\\].$decision\$_SDFF_PN0_"
  }
}

# Start the incremental global route ahead of the edits
set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer} -clock $clock_routing_layers
set_global_routing_layer_adjustment ${top_min_routing_layer}-${top_max_routing_layer} $route_layer_adjustment
global_route -start_incremental

# Take the start's nets before any edit
set port_nets [dict create]
set touched_nets [dict create]
dict for {port place} $reads {
  lassign $place name pin
  set net [[pin_of $name $pin] getNet]
  dict set port_nets $port $net
  dict set touched_nets [$net getName] $net
}
dict for {port name} $changes {
  set iterm [pin_of $name D]
  set net [$iterm getNet]
  dict set port_nets [regsub {^(\w+)} $port {\1_old}] $net
  dict set touched_nets [$net getName] $net
  set new_net [odb::dbNet_create $block "lane_hold_[regsub -all {\W} $port _]next"]
  $iterm disconnect
  $iterm connect $new_net
  dict set port_nets [regsub {^(\w+)} $port {\1_new}] $new_net
  dict set touched_nets [$new_net getName] $new_net
}

# Add the mask registers and their clock gate
# The names are those of the synthesized patched top, so that equivalence
# pairs them.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set mask_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [odb::dbInst_create $block $flop_master "lms_hold\\\[$bit\\\]\$_SDFF_PN0_"]
  lappend mask_flops $flop
  set next [odb::dbNet_create $block "lane_hold_lms_hold_next_$bit"]
  set state [odb::dbNet_create $block "lane_hold_lms_hold_n_$bit"]
  [$flop findITerm D] connect $next
  [$flop findITerm QN] connect $state
  dict set port_nets lms_hold_next\[$bit\] $next
  dict set port_nets lms_hold_n\[$bit\] $state
  dict set touched_nets [$next getName] $next
  dict set touched_nets [$state getName] $state
}
# The gate drives the sixteen registers without a tree below it. An ICGx1
# gave them 138 ps of clock slew at SS in run lane-hold-1, and an ICGx4 40 ps.
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx4_ASAP7_75t_L] sequencer.hold_gate.gate]
set gated_clock [odb::dbNet_create $block sequencer.hold_clock]
$gated_clock setSigType CLOCK
[$gate findITerm GCLK] connect $gated_clock
foreach flop $mask_flops {
  [$flop findITerm CLK] connect $gated_clock
}
set enable [odb::dbNet_create $block sequencer.hold_gate.gate_enable]
[$gate findITerm ENA] connect $enable
dict set port_nets hold_gate_enable $enable
dict set touched_nets [$gated_clock getName] $gated_clock
dict set touched_nets [$enable getName] $enable

# Add the patch logic
set channel [open $eco_build/lane_hold_logic.cells]
set logic_cells {}
set inner_nets [dict create]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "cell"} {
    lassign $line kind number master
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] lane_hold_logic_$number]
    if {$inst eq "NULL"} {
      error "cannot add $master"
    }
    dict set logic_cells $number $inst
    continue
  }
  lassign $line kind number pin direction net_name
  if {[string match inner:* $net_name]} {
    if {![dict exists $inner_nets $net_name]} {
      set net [odb::dbNet_create $block lane_hold_net_[string range $net_name 6 end]]
      dict set inner_nets $net_name $net
      dict set touched_nets [$net getName] $net
    }
    set net [dict get $inner_nets $net_name]
  } elseif {[dict exists $port_nets $net_name]} {
    set net [dict get $port_nets $net_name]
  } else {
    error "patch port $net_name has no net in the start database"
  }
  [[dict get $logic_cells $number] findITerm $pin] connect $net
}
close $channel
puts "ECO [dict size $logic_cells] patch cells, 16 mask registers and a clock gate added"

# Find where the new cells belong
# Each new cell moves to the mean of the pins that it shares nets with, new
# cells' places included, for a few rounds. A net with many loads pulls
# only by its driver.
set new_cells [concat [dict values $logic_cells] $mask_flops [list $gate]]
set positions [dict create]
set sum_x 0
set sum_y 0
set count 0
dict for {port net} $port_nets {
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
    break
  }
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach inst $new_cells {
  dict set positions [$inst getName] $middle
}
proc neighbour_points {inst positions} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others {}
    set driver ""
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $positions [$other_inst getName]]} {
        lappend points [dict get $positions [$other_inst getName]]
      } else {
        lappend others [centre_of $other_inst]
        if {[$other isOutputSignal]} {
          set driver [centre_of $other_inst]
        }
      }
    }
    if {[llength $others] > 8 && $driver ne ""} {
      set others [list $driver]
    }
    lappend points {*}$others
  }
  return $points
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points [neighbour_points $inst $positions]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
set mask_points [lmap flop $mask_flops {dict get $positions [$flop getName]}]
set mask_x [expr {[tcl::mathop::+ {*}[lmap point $mask_points {lindex $point 0}]] / 16}]
set mask_y [expr {[tcl::mathop::+ {*}[lmap point $mask_points {lindex $point 1}]] / 16}]
dict set positions [$gate getName] [list $mask_x $mask_y]
puts [format "ECO mask registers centred at (%.1f, %.1f) um" [expr {$mask_x / double($dbu)}] [expr {$mask_y / double($dbu)}]]

# Return the net nearest a point among a tree's nets
# The walk follows buffers from the root net, so every net that it returns
# carries the root's value.
proc nearest_tree_net {root x y} {
  set best $root
  set best_distance 1e18
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre_of [$iterm getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}

# Take the compute reset from the branch of its tree nearest the patch
set reset_root [dict get $port_nets reset_n_n]
set reset_net [nearest_tree_net $reset_root $mask_x $mask_y]
if {$reset_net ne $reset_root} {
  foreach iterm [$reset_root getITerms] {
    if {[string match lane_hold_logic_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $reset_net
    }
  }
  dict set touched_nets [$reset_net getName] $reset_net
  dict unset touched_nets [$reset_root getName]
}
puts "ECO compute reset taken from [$reset_net getName]"

# Hold scan enable and test mode as the nearest registers and gates do
proc nearest_pin_net {pattern pin x y} {
  set best NULL
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]] || [string match lane_hold_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [centre_of $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best [$iterm getNet]
      set best_distance $distance
    }
  }
  return $best
}
set scan_enable [nearest_pin_net SDFH* SE $mask_x $mask_y]
foreach flop $mask_flops {
  [$flop findITerm SE] connect $scan_enable
}
set test_mode [nearest_pin_net ICG* SE $mask_x $mask_y]
[$gate findITerm SE] connect $test_mode
dict set touched_nets [$scan_enable getName] $scan_enable
dict set touched_nets [$test_mode getName] $test_mode
puts "ECO scan enable from [$scan_enable getName], test mode from [$test_mode getName]"

# Find the gate trees that clock port registers
# The new gate must stay off them, since the port registers of both levels
# are matched to one mean arrival.
set port_tree_nets [dict create]
foreach pin [concat \
    [get_fanout -from [get_ports {sample_data[*] sample_valid obs_data[*] obs_valid}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {dac_data[*]}] -startpoints_only -flat]] {
  if {[string first / [get_full_name $pin]] < 0} {
    continue
  }
  set clock_iterm [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    continue
  }
  set net [$clock_iterm getNet]
  while {$net ne "NULL" && ![dict exists $port_tree_nets [$net getName]]} {
    dict set port_tree_nets [$net getName] 1
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
}

# Hang the gate on the nearest leaf of a tap's gate tree
# A leaf qualifies when it drives other gates' pad buffers and no port
# register lies below it. The gate gets a pad buffer of its own, as every
# gate has, so the leaf sees one more buffer input and nothing else.
set best_leaf NULL
set best_distance 1e18
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match *clock_tap_*_gates_clock $name] || [dict exists $port_tree_nets $name]} {
    continue
  }
  set pads 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match clock_pad_* [$inst getName]]} {
      lassign [centre_of $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr pads
    }
  }
  if {$pads == 0} {
    continue
  }
  set distance [expr {abs($sum_x / $pads - $mask_x) + abs($sum_y / $pads - $mask_y)}]
  if {$distance < $best_distance} {
    set best_leaf $net
    set best_distance $distance
  }
}
if {$best_leaf eq "NULL"} {
  error "no gate tree leaf without port registers"
}
set pad [odb::dbInst_create $block [[ord::get_db] findMaster $gate_pad_cell] clock_pad_lane_hold]
set pad_net [odb::dbNet_create $block clock_pad_lane_hold_clock]
$pad_net setSigType CLOCK
[$pad findITerm A] connect $best_leaf
[$pad findITerm Y] connect $pad_net
[$gate findITerm CLK] connect $pad_net
dict set positions [$pad getName] [list $mask_x $mask_y]
lappend new_cells $pad
dict set touched_nets [$best_leaf getName] $best_leaf
dict set touched_nets [$pad_net getName] $pad_net
puts [format "ECO gate hung on %s, %.1f um from the mask registers" [$best_leaf getName] [expr {$best_distance / double($dbu)}]]

# Add the mask registers to the end of the nearest compute chain
# Chains 16 to 18 end in scan_out_buffer_16 to 18. The mask registers are
# linked west to east, then the chain's output buffer takes the last one.
set best_chain ""
set best_distance 1e18
foreach chain {16 17 18} {
  set output [find_inst scan_out_buffer_$chain]
  set last_net [[$output findITerm A] getNet]
  foreach iterm [$last_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre_of [$iterm getInst]] x y
      set distance [expr {abs($x - $mask_x) + abs($y - $mask_y)}]
      if {$distance < $best_distance} {
        set best_chain $chain
        set best_distance $distance
      }
    }
  }
}
set output [find_inst scan_out_buffer_$best_chain]
set previous [[$output findITerm A] getNet]
dict set touched_nets [$previous getName] $previous
set ordered [lsort -integer -index 1 [lmap flop $mask_flops {list $flop [lindex [dict get $positions [$flop getName]] 0]}]]
foreach entry $ordered {
  set flop [lindex $entry 0]
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
[$output findITerm A] disconnect
[$output findITerm A] connect $previous
puts [format "ECO 16 mask registers added to the end of chain %d, %.1f um from its last register" $best_chain [expr {$best_distance / double($dbu)}]]

# Clear filler and decap cells where the new cells go
set clear_margin [expr {round([env_or ECO_CLEAR_MARGIN 4.0] * $dbu)}]
set windows {}
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  lappend windows [list [expr {$x - $clear_margin}] [expr {$y - $clear_margin}] [expr {$x + $clear_margin}] [expr {$y + $clear_margin}]]
}
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "ECO $removed filler and decap cells removed"

# Place the new cells with every start cell fixed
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
puts [format "ECO new cells legalized at most %.1f um from their places" [expr {$moved / double($dbu)}]]
stage_done eco_place $start

# Match the mask registers' clock to the registers around them
# The target is the mean arrival at SS of the registers that the patch reads
# and changes, on placement estimates as the clock-tree stage matched the
# gates. Each strong pad adds about a gate pad step; the last pad then takes
# the buffer size that comes closest.
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set neighbour_pins {}
foreach place [concat [dict values $reads] [lmap name [dict values $changes] {list $name D}]] {
  set inst [find_inst [lindex $place 0]]
  lappend neighbour_pins "[$inst getName]/CLK"
}
set neighbour_pins [lsort -unique $neighbour_pins]
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set mask_pins [lmap flop $mask_flops {string cat [$flop getName] /CLK}]
set target [mean_arrival $neighbour_pins SS]
set lack [expr {$target - [mean_arrival $mask_pins SS]}]
puts [format "ECO clock target %.1f ps at SS over %d registers, mask registers %.1f ps short" $target [llength $neighbour_pins] $lack]
set pads [list $pad]
proc add_pad {master} {
  global block gate pads new_cells touched_nets
  set extra [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_pad_lane_hold_[llength $pads]]
  set extra_net [odb::dbNet_create $block [$extra getName]_clock]
  $extra_net setSigType CLOCK
  [$gate findITerm CLK] disconnect
  [$extra findITerm A] connect [[[lindex $pads end] findITerm Y] getNet]
  [$extra findITerm Y] connect $extra_net
  [$gate findITerm CLK] connect $extra_net
  set box [$gate getBBox]
  $extra setLocation [$box xMin] [$box yMin]
  $extra setPlacementStatus PLACED
  lappend pads $extra
  lappend new_cells $extra
  dict set touched_nets [$extra_net getName] $extra_net
  detailed_placement
  estimate_parasitics -placement
}
while {$lack > $gate_pad_step} {
  add_pad $gate_pad_cell
  set lack [expr {$target - [mean_arrival $mask_pins SS]}]
  puts [format "ECO strong pad added, mask registers %.1f ps short" $lack]
}
if {$lack > $fine_pad_step * $fine_pad_threshold} {
  add_pad $fine_pad_cell
  set lack [expr {$target - [mean_arrival $mask_pins SS]}]
  puts [format "ECO small pad added, mask registers %.1f ps short" $lack]
}
set last_pad [lindex $pads end]
set best_master ""
set best_error 1e9
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
  foreach flavour {_L _SL} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t$flavour]
    $last_pad swapMaster $master
    set error [expr {abs($target - [mean_arrival $mask_pins SS])}]
    if {$error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
}
$last_pad swapMaster $best_master
detailed_placement
estimate_parasitics -placement
foreach corner {SS FF} {
  puts [format "ECO %s: mask registers at %.1f ps, their neighbours at %.1f ps, last pad %s" $corner \
    [mean_arrival $mask_pins $corner] [mean_arrival $neighbour_pins $corner] [$best_master getName]]
}
stage_done eco_clock $start

# Time the changed endpoints in both modes
# They are the mask registers' data and scan inputs, the gate's enable and
# the data inputs of the registers whose next state changed. Shift mode
# leaves test_mode free, as the flow's shift hold session does, so that
# gated registers are timed.
set endpoint_pins {}
foreach flop $mask_flops {
  lappend endpoint_pins "[$flop getName]/D" "[$flop getName]/SI"
}
lappend endpoint_pins "[$gate getName]/ENA"
foreach name [dict values $changes] {
  lappend endpoint_pins "$name/D"
}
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
      set name lane_hold_hold_[expr {[llength $hold_buffers] + 1}]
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
# The router keeps every net that has wires as it is in its first passes,
# so a wire or via left over a new cell's pins is a violation that only
# later passes can clear. A via counts by its lower layer, and each new
# cell is widened by one site on either side.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set windows {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]]
}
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
    while {[$paths getNextShape $piece]} {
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
      if {$crossing} {
        break
      }
    }
  }
  if {$crossing} {
    dict set crossing_nets [$net getName] $net
  }
}
puts "ECO [dict size $touched_nets] nets changed or added, [dict size $crossing_nets] more cross the new cells"

# Route the changed nets again
# Every net whose pins changed or moved loses its wires, and so does every
# net that crosses a new cell. The clock nets' spacing rules are set aside
# for the detailed route, as in the flow's hold ECO, and restored after it.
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

# Fill again and write the changed top
check_antennas -report_file $reports/6_antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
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
read_sdc constraints/roach_tsc.func.sdc
report_endpoints routed

# Time the sinks of the touched clock nets again
# The leaf that the new pad hangs on clocks other gates, whose registers
# are timed here with the extracted wires. Shift mode leaves test_mode
# free, since with it held at 1 no edge passes the gates (run lane-hold-2).
set leaf_registers {}
foreach iterm [$best_leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set frontier [list [[[$iterm getInst] findITerm Y] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend frontier [[$inst findITerm GCLK] getNet]
      } else {
        lappend leaf_registers [$inst getName]
      }
    }
  }
}
foreach mode {func shift} {
  read_sdc constraints/roach_tsc.$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }
  set worst_setup 1e9
  set worst_hold 1e9
  foreach name $leaf_registers {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup ne "" && $setup < $worst_setup} {
        set worst_setup $setup
      }
      if {$hold ne "" && $hold < $worst_hold} {
        set worst_hold $hold
      }
    }
  }
  puts [format "ECO %s: %d registers below %s, worst setup %.1f ps, worst hold %.1f ps" $mode \
    [llength $leaf_registers] [$best_leaf getName] $worst_setup $worst_hold]
}
read_sdc constraints/roach_tsc.func.sdc
write_sdc $eco_build/6_final.sdc
stage_done eco $start
