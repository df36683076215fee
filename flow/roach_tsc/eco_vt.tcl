# Roach-TSC top threshold-voltage ECO on the routed database
#
# Setup misses left after detailed routing are repaired by swapping LVT
# cells on the failing paths for their SLVT twins. The two libraries draw
# each cell with the same outline and pins, so the routed wires stay as
# they are and the stage needs no routing. The script refuses any other
# change of a cell.

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
set start [clock seconds]
set reports $build/reports

read_db $build/6_route.odb
source $platform_dir/setRC.tcl
apply_dont_use
set block [ord::get_db_block]

# Read the routed wires' parasitics
# flow/roach_tsc/eco_vt_extract.tcl extracts them in a session of its own:
# extract_parasitics drops the routed wires' patches from the database,
# which then break spacing rules once written (2,300 markers in sign-off's
# routing check of run top-route-4, whose ECO extracted in this session).
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_route.spef
}

# Source the constraints on the extracted wires
# The port budgets' reference register is chosen as the SDC is read, so the
# parasitics come first, as in sign-off.
set ::clock_tree_built 1
read_sdc constraints/roach_tsc.func.sdc
proc report_slacks {label} {
  foreach corner {SS FF} {
    puts [format "TIMING %s %s setup WNS %.1f TNS %.1f hold WNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}
report_slacks routed

# Note every cell's master and location
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Swap threshold voltages on the failing paths
# The resizer's own swap (repair_timing -sequence vt_swap) crashed in the
# global router's callback on the routed database (signal 11 in
# GlobalRouter::addDirtyNet), so the swaps are made here: each pass takes
# the paths within the margin at SS and swaps every LVT cell on them for its
# SLVT twin, unless that cell's output has less than the margin of hold
# slack.
set vt_margin 5.0
set db [ord::get_db]
set swapped [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner SS -slack_max $vt_margin \
    -group_path_count 500 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  # Read the paths' cells first: a later query or swap can invalidate the
  # paths found
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set candidates [get_full_name $cell] $cell
      }
    }
  }
  set paths {}
  # Keep the LVT cells with an SLVT twin and hold slack to spare
  set chosen [dict create]
  dict for {cell_name cell} $candidates {
    set inst [sta::sta_to_db_inst $cell]
    set inst_name [$inst getName]
    if {[dict exists $swapped $inst_name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_75t_L$} $master -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}_75t_SL]
    if {$twin eq "NULL"} {
      continue
    }
    # The worst hold slack of the cell's outputs over both corners
    set held 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out slack_min] < $vt_margin} {
        set held 1
      }
    }
    if {!$held} {
      dict set chosen $inst_name [list $inst $twin $master]
    }
  }
  set count 0
  dict for {inst_name choice} $chosen {
    lassign $choice inst twin master
    $inst swapMaster $twin
    dict set swapped $inst_name $master
    incr count
  }
  puts [format "ECO pass %d: %d cells on the paths within %.1f ps, %d swapped, SS setup WNS %.1f" \
    $pass [dict size $candidates] $vt_margin $count [worst_slack -corner SS -max]]
  if {$count == 0} {
    break
  }
}
report_slacks swapped

# Clock a register that misses hold a little earlier
# A register pin under vt_hold_margin of hold slack is mended by swapping
# the nearest LVT buffer up its clock path, below its clock gate, for its
# SLVT twin, which clocks that buffer's registers a few ps earlier and
# needs no routing. The swap
# stays only if every pin of those registers then keeps its setup and hold
# slack at or above zero (or above its slack before, if that was below).
# Paths from the ports are left out: a swap there moves a port register
# away from the mean arrival, which the port skew pass below holds. In run make-signoff-3 one scan
# link missed hold by 0.9 ps at FF, from tile_driver_cfg_data_2__142 into
# cfg_data[3], whose clock comes from a north tap 94 ps after the launch's.
proc all_fanout_registers {driver} {
  set registers {}
  set frontier [list $driver]
  while {[llength $frontier]} {
    set next {}
    foreach load [get_pins -of_objects [get_nets -of_objects $frontier] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend next [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend registers $cell
      }
    }
    set frontier $next
  }
  return $registers
}
proc register_pin_slacks {registers} {
  set slacks {}
  foreach register $registers {
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin is_clock]} {
        continue
      }
      foreach side {slack_max slack_min} {
        set slack [get_property $pin $side]
        lappend slacks [expr {$slack eq "INF" ? 1e9 : $slack}]
      }
    }
  }
  return $slacks
}
set vt_hold_margin 2.0
set hold_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set misses [dict create]
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $vt_hold_margin \
        -group_path_count 100 -endpoint_path_count 1] {
      if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} {
        dict set misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
      }
    }
  }
  if {[dict size $misses] == 0} {
    break
  }
  set changed 0
  dict for {pin_name slack} $misses {
    # The nearest LVT buffer up the register's clock path, below its gate
    set register [get_cells -of_objects [get_pins $pin_name]]
    set sink [get_pins -of_objects $register -filter "is_clock"]
    set buffer ""
    while {1} {
      set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} {
        break
      }
      if {[regexp {^(BUF.*)_75t_L$} $master -> stem]} {
        set buffer $inst
        break
      }
      set sink [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    if {$buffer eq ""} {
      puts "ECO hold $pin_name: [format %.1f $slack] ps, no LVT buffer below its clock gate, left as it is"
      continue
    }
    set registers [all_fanout_registers $driver]
    set slacks_before [register_pin_slacks $registers]
    $buffer swapMaster [$db findMaster ${stem}_75t_SL]
    set slacks_after [register_pin_slacks $registers]
    set kept 1
    foreach old $slacks_before new $slacks_after {
      if {$new < 0 && $new < $old} {
        set kept 0
      }
    }
    set now [get_property [get_pins $pin_name] slack_min]
    if {$kept && $now > $slack} {
      incr hold_swaps
      incr changed
      puts [format "ECO hold %s: %.1f ps, %s swapped to SLVT for %d registers, now %.1f ps" \
        $pin_name $slack [$buffer getName] [llength $registers] $now]
    } else {
      $buffer swapMaster [$db findMaster $master]
      puts [format "ECO hold %s: %.1f ps, swapping %s would break another pin, left as it is" \
        $pin_name $slack [$buffer getName]]
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "ECO $hold_swaps clock buffers swapped for hold"
report_slacks "hold swapped"

# Clock late port registers earlier
# Sign-off holds each port register of the top within its port skew limit
# of the mean clock arrival over all the top's registers (44.45 ps), at
# every corner. The port registers follow the tiles' registers, whose
# branches are half wire, while most of the top's registers hang on
# branches of pad buffers, whose delay falls more from SS to FF: in run
# exp-clock3 the mean came 27.6 ps before the port registers' own at FF,
# and dac_data of lanes 0 and 1 lay 47.5 ps after it. A port register more
# than port_skew_target after the mean at SS or FF has the nearest LVT
# clock buffer up its clock path, through its clock gate, swapped for its
# SLVT twin, if every register below that buffer is such a port register.
# Clock gates are not swapped. Every swap is followed by a full delay
# update: after swapping the tap buffer above the output gate and back,
# the incremental update left this session reading -913.7 ps of setup
# slack at SS in run exp-clock3, which a full update put right. The swap
# stays only if those registers' pins keep their slack as the hold swaps
# above do, no worst slack of the block falls below zero, and the register
# comes nearer the mean.
set port_skew_target 40.0
proc clock_fanout_registers {driver} {
  set registers {}
  set frontier [list $driver]
  while {[llength $frontier]} {
    set next {}
    foreach load [get_pins -of_objects [get_nets -of_objects $frontier] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[string match BUF* $ref] || ([string match ICG* $ref] && [get_property $load is_clock])} {
        lappend next [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend registers $cell
      }
    }
    set frontier $next
  }
  return $registers
}
proc port_register_deviations {port_pins} {
  lassign [::clock_arrival::measure dac_clk] name pins means
  set deviations [dict create]
  dict for {pin corners} $pins {
    set pin_name [sta::get_full_name $pin]
    if {![dict exists $port_pins $pin_name]} {
      continue
    }
    set worst 0.0
    foreach corner {SS FF} {
      set deviation [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $means $corner]}]]
      if {$deviation > $worst} {
        set worst $deviation
      }
    }
    dict set deviations $pin_name $worst
  }
  return $deviations
}
proc block_worst_slacks {} {
  set slacks {}
  foreach corner {SS FF} {
    lappend slacks [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]
  }
  return $slacks
}
set port_pins [dict create]
foreach pin [concat \
    [get_fanout -from [get_ports {sample_data[*] sample_valid obs_data[*] obs_valid}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {dac_data[*]}] -startpoints_only -flat]] {
  if {[string first / [get_full_name $pin]] < 0} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  if {$clock_pin ne ""} {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
set port_swaps 0
set rejected [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  set deviations [port_register_deviations $port_pins]
  set late [dict create]
  dict for {pin_name deviation} $deviations {
    if {$deviation > $port_skew_target} {
      dict set late $pin_name $deviation
    }
  }
  puts [format "ECO port skew pass %d: %d of %d port registers more than %.1f ps after the mean, worst %.1f ps" \
    $pass [dict size $late] [dict size $deviations] $port_skew_target [tcl::mathfunc::max 0 {*}[dict values $deviations]]]
  if {[dict size $late] == 0} {
    break
  }
  set changed 0
  set tried [dict create]
  dict for {pin_name deviation} $late {
    # The nearest LVT buffer or gate up the clock path that clocks port
    # registers alone
    set sink [get_pins $pin_name]
    set chosen ""
    while {1} {
      set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set ref [get_property $cell ref_name]
      if {![string match BUF* $ref] && ![string match ICG* $ref]} {
        break
      }
      set registers [clock_fanout_registers $driver]
      set own 1
      foreach register $registers {
        set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock"]
        if {$clock_pin eq "" || ![dict exists $port_pins [get_full_name $clock_pin]]} {
          set own 0
          break
        }
      }
      if {!$own} {
        break
      }
      if {[regexp {^(BUF.*)_75t_L$} $ref -> stem] && ![dict exists $rejected [[sta::sta_to_db_inst $cell] getName]]} {
        set chosen [sta::sta_to_db_inst $cell]
        break
      }
      set sink [get_pins -of_objects $cell -filter "direction == input && is_clock"]
      if {$sink eq ""} {
        set sink [get_pins -of_objects $cell -filter "direction == input"]
      }
    }
    if {$chosen eq "" || [dict exists $tried [$chosen getName]]} {
      continue
    }
    dict set tried [$chosen getName] 1
    set registers [clock_fanout_registers [get_pins -of_objects [get_cells [$chosen getName]] -filter "direction == output"]]
    set master [[$chosen getMaster] getName]
    set slacks_before [register_pin_slacks $registers]
    set worst_before [block_worst_slacks]
    $chosen swapMaster [$db findMaster ${stem}_75t_SL]
    sta::delays_invalid
    set slacks_after [register_pin_slacks $registers]
    set worst_after [block_worst_slacks]
    set kept 1
    foreach old $slacks_before new $slacks_after {
      if {$new < 0 && $new < $old} {
        set kept 0
      }
    }
    foreach old $worst_before new $worst_after {
      if {$new < 0 && $new < $old} {
        set kept 0
      }
    }
    set now [dict get [port_register_deviations [dict create $pin_name 1]] $pin_name]
    if {$kept && $now < $deviation} {
      incr port_swaps
      incr changed
      puts [format "ECO port skew %s: %.1f ps after the mean, %s swapped to SLVT for %d registers, now %.1f ps" \
        $pin_name $deviation [$chosen getName] [llength $registers] $now]
    } else {
      $chosen swapMaster [$db findMaster $master]
      sta::delays_invalid
      dict set rejected [$chosen getName] 1
      puts [format "ECO port skew %s: %.1f ps after the mean, swapping %s would break a slack, left as it is" \
        $pin_name $deviation [$chosen getName]]
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "ECO $port_swaps clock cells swapped for port skew"
report_slacks "port skew swapped"

# Hold the top's port registers near both levels' mean
# The plan holds the port registers of both levels within 30 ps of their
# common mean at SS and at FF, which the tiles' 4,512 port registers set.
# The tree stage matches the top's groups on placement estimates. Routed,
# the three west groups of capture.observation_data, whose branches are
# fourteen pad buffers with little wire, came 29.5 to 38.8 ps after that
# mean at SS and 6.9 ps before it to 0.4 ps after it at FF (run
# make-signoff-8): buffers slow down more from FF to SS than the tiles'
# mix of wire and buffers. Here each tile's port registers are counted at
# its clock pin's arrival plus the tile's own port-register insertion at
# that pin's slew (the tile's views give it for each corner at four slews),
# and a top port register more than level_target after the mean at SS or
# FF has the nearest LVT buffer up its clock path swapped for its SLVT
# twin. Only the branch's own buffers are swapped: the pads (clock_pad_*)
# and the trees below the taps and gates (clkbuf_*), never a tap or the
# trunk. They may clock other registers of the top, but no tile. The swap
# stays only if the slack checks above pass, no top port register below the
# buffer comes more than level_target before the mean at either corner,
# none moves more than port_skew_target from the mean of the top's
# registers, and the register comes nearer. level_target leaves 10 ps of
# the plan's 30 for the final extraction and the flat netlist. On
# make-signoff-8's routed top this session read both levels' mean within
# 0.3 ps of the flat check at SS and FF, and 19 swaps brought the top's
# port registers from 14.7 ps before to 38.4 ps after it to 14.5 ps
# before and 20.0 ps after it, with FF hold +0.5 to +4.7 ps (run
# clock-flat-1).
set level_target 20.0
proc read_tile_port_insertion {folder} {
  set insertion [dict create]
  foreach corner {SS FF} {
    set path $folder/farrow_tile_$corner.clock
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\w+)\s+port\s+([0-9.]+)\s+([0-9.]+)\s+([0-9]+)$} $line -> name slew value count] && $name eq $corner} {
        dict lappend insertion $corner [list $slew $value $count]
      }
    }
    close $channel
    if {![dict exists $insertion $corner] || [llength [dict get $insertion $corner]] < 2} {
      error "$path gives the port registers' insertion at fewer than two slews at $corner"
    }
  }
  return $insertion
}
# The tile's port-register insertion at a clock slew, in seconds, and their
# count; linear between the measured slews and beyond the last two
proc tile_port_insertion_at {corner slew} {
  global tile_port_insertion
  set points [lsort -real -index 0 [dict get $tile_port_insertion $corner]]
  set segment 1
  while {$segment < [llength $points] - 1 && [lindex $points $segment 0] < $slew} {
    incr segment
  }
  lassign [lindex $points [expr {$segment - 1}]] slew_a value_a count
  lassign [lindex $points $segment] slew_b value_b
  set value [expr {$value_a + ($value_b - $value_a) * ($slew - $slew_a) / ($slew_b - $slew_a)}]
  return [list [expr {$value * 1e-12}] $count]
}
# The rising slew at a pin at one corner, in ps
proc pin_slew_at {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\s+[0-9.]+:([0-9.]+)} $text -> slew]} {
    error "no rising slew at [get_full_name $pin] at $corner: $text"
  }
  return $slew
}
set tile_port_insertion [read_tile_port_insertion $tile_views]
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == farrow_tile" *] -filter "name == dac_clk"]
if {[llength $tile_clock_pins] != 16} {
  error "[llength $tile_clock_pins] tile clock pins, not 16"
}
# The deviations of the top's port registers from both levels' mean and from
# the mean of all the top's registers: {pin {level_late level_early top_late
# top_early}}, in ps, the late ones the largest and the early ones the
# smallest over SS and FF
proc level_deviations {port_pins} {
  global tile_clock_pins
  lassign [::clock_arrival::measure dac_clk] name pins means
  set level_means [dict create]
  foreach corner {SS FF} {
    set sum 0.0
    set count 0
    foreach pin $tile_clock_pins {
      lassign [tile_port_insertion_at $corner [pin_slew_at $pin $corner]] tile_insertion tile_count
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] dac_clk $corner]
      set sum [expr {$sum + $tile_count * ($arrival + $tile_insertion)}]
      incr count $tile_count
    }
    dict for {pin corners} $pins {
      if {[dict exists $port_pins [sta::get_full_name $pin]]} {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
    }
    dict set level_means $corner [expr {$sum / $count}]
  }
  set ::level_means $level_means
  set deviations [dict create]
  dict for {pin corners} $pins {
    set pin_name [sta::get_full_name $pin]
    if {![dict exists $port_pins $pin_name]} {
      continue
    }
    set level {}
    set top {}
    foreach corner {SS FF} {
      set arrival [dict get $corners $corner]
      lappend level [sta::time_sta_ui [expr {$arrival - [dict get $level_means $corner]}]]
      lappend top [sta::time_sta_ui [expr {$arrival - [dict get $means $corner]}]]
    }
    dict set deviations $pin_name [list [tcl::mathfunc::max {*}$level] [tcl::mathfunc::min {*}$level] \
      [tcl::mathfunc::max {*}$top] [tcl::mathfunc::min {*}$top]]
  }
  return $deviations
}
proc level_extremes {deviations} {
  set values [dict values $deviations]
  return [list [tcl::mathfunc::max {*}[lmap value $values {lindex $value 0}]] \
    [tcl::mathfunc::min {*}[lmap value $values {lindex $value 1}]]]
}
set level_swaps 0
set rejected [dict create]
set deviations [level_deviations $port_pins]
puts [format "ECO both levels before: top port registers from %.1f to %.1f ps of both levels' mean (SS %.1f ps, FF %.1f ps)" \
  {*}[lreverse [level_extremes $deviations]] \
  [sta::time_sta_ui [dict get $level_means SS]] [sta::time_sta_ui [dict get $level_means FF]]]
for {set pass 1} {$pass <= 12} {incr pass} {
  set late [dict create]
  dict for {pin_name values} $deviations {
    if {[lindex $values 0] > $level_target} {
      dict set late $pin_name [lindex $values 0]
    }
  }
  puts [format "ECO both levels pass %d: %d of %d top port registers more than %.1f ps after both levels' mean" \
    $pass [dict size $late] [dict size $deviations] $level_target]
  if {[dict size $late] == 0} {
    break
  }
  set changed 0
  set tried [dict create]
  dict for {pin_name unused} $late {
    # Take the register's deviation as the swaps so far left it
    set deviation [lindex [dict get $deviations $pin_name] 0]
    if {$deviation <= $level_target} {
      continue
    }
    # The nearest LVT buffer of the register's own branch up its clock path
    set sink [get_pins $pin_name]
    set chosen ""
    while {1} {
      set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set ref [get_property $cell ref_name]
      if {![string match BUF* $ref] && ![string match ICG* $ref]} {
        break
      }
      if {[string match BUF* $ref] && ![regexp {^(clock_pad_|clkbuf_)} [get_full_name $cell]]} {
        break
      }
      if {[regexp {^(BUF.*)_75t_L$} $ref -> stem] && ![dict exists $rejected [[sta::sta_to_db_inst $cell] getName]]} {
        set chosen [sta::sta_to_db_inst $cell]
        break
      }
      set sink [get_pins -of_objects $cell -filter "direction == input && is_clock"]
      if {$sink eq ""} {
        set sink [get_pins -of_objects $cell -filter "direction == input"]
      }
    }
    if {$chosen eq "" || [dict exists $tried [$chosen getName]]} {
      continue
    }
    dict set tried [$chosen getName] 1
    set registers [clock_fanout_registers [get_pins -of_objects [get_cells [$chosen getName]] -filter "direction == output"]]
    set below [dict create]
    foreach register $registers {
      set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock"]
      if {$clock_pin ne "" && [dict exists $port_pins [get_full_name $clock_pin]]} {
        dict set below [get_full_name $clock_pin] 1
      }
    }
    set master [[$chosen getMaster] getName]
    set slacks_before [register_pin_slacks $registers]
    set worst_before [block_worst_slacks]
    $chosen swapMaster [$db findMaster ${stem}_75t_SL]
    sta::delays_invalid
    set slacks_after [register_pin_slacks $registers]
    set worst_after [block_worst_slacks]
    set after [level_deviations $port_pins]
    set kept 1
    foreach old $slacks_before new $slacks_after {
      if {$new < 0 && $new < $old} {
        set kept 0
      }
    }
    foreach old $worst_before new $worst_after {
      if {$new < 0 && $new < $old} {
        set kept 0
      }
    }
    dict for {below_pin unused} $below {
      lassign [dict get $after $below_pin] level_late level_early top_late top_early
      if {$level_early < -$level_target || $top_early < -$port_skew_target || $top_late > $port_skew_target} {
        set kept 0
      }
    }
    set now [lindex [dict get $after $pin_name] 0]
    if {$kept && $now < $deviation} {
      incr level_swaps
      incr changed
      set deviations $after
      puts [format "ECO both levels %s: %.1f ps after the mean, %s swapped to SLVT for %d registers (%d port registers), now %.1f ps" \
        $pin_name $deviation [$chosen getName] [llength $registers] [dict size $below] $now]
    } else {
      $chosen swapMaster [$db findMaster $master]
      sta::delays_invalid
      dict set rejected [$chosen getName] 1
      puts [format "ECO both levels %s: %.1f ps after the mean, swapping %s would break a slack or push a port register out, left as it is" \
        $pin_name $deviation [$chosen getName]]
    }
  }
  if {$changed == 0} {
    break
  }
  set deviations [level_deviations $port_pins]
}
puts [format "ECO both levels after: top port registers from %.1f to %.1f ps of both levels' mean" \
  {*}[lreverse [level_extremes $deviations]]]
puts "ECO $level_swaps clock buffers swapped for both levels' port registers"
report_slacks "both levels swapped"

# Refuse anything but a swap between an LVT cell and its SLVT twin in place
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO: new cell $name"
  }
  lassign [dict get $before $name] master x y orient
  set now [[$inst getMaster] getName]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    error "ECO: cell $name moved"
  }
  if {$now eq $master} {
    continue
  }
  if {[regsub {_75t_SL$} $now {_75t_L} ] ne $master && [regsub {_75t_L$} $now {_75t_SL}] ne $master} {
    error "ECO: cell $name changed from $master to $now"
  }
  incr swaps
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
puts "ECO $swaps cells swapped between LVT and SLVT, none moved or added"

# Report the worst paths after the swaps
set channel [open $reports/6_vt_paths.rpt w]
puts $channel "Generated by flow/roach_tsc/eco_vt.tcl from $build/6_route.odb: extracted parasitics, times in ps"
puts $channel "$swaps cells swapped between LVT and SLVT"
close $channel
report_checks -corner SS -path_delay max -group_path_count 6 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $reports/6_vt_paths.rpt
report_checks -corner FF -path_delay min -group_path_count 6 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $reports/6_vt_paths.rpt

write_db $build/6_vt.odb
stage_done eco_vt $start
