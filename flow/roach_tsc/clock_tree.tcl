# Compute clock trunk and H-tree

# Convert between microns and database units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place a clock buffer that drives a new net from a given net
proc clock_buffer {name input_net x y} {
  global clock_tree_cell clock_tree_buffers
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_tree_cell] $name]
  set output_net [odb::dbNet_create $block "${name}_clock"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {[to_dbu $x] - $width / 2}] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend clock_tree_buffers $buffer
  return $output_net
}

# Run a chain of repeaters from a net along a list of points
# A repeater goes at every point and at least every spacing um between
# them. Returns the net at the last point, and keeps the net at each point
# in clock_route_corners.
proc clock_route {prefix net points spacing} {
  global clock_route_corners
  set clock_route_corners {}
  set count 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
      set net [clock_buffer "${prefix}_[incr count]" $net $x $y]
    }
    lappend clock_route_corners $net
    lassign $point x0 y0
  }
  return $net
}

# Split a list of {object x y} items into groups of at most max items and
# at most span across
# Each split cuts the group's longer side at its median, as
# split_by_location does, until every group is small and compact enough.
proc split_by_span {items max span} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max && max($width, $height) <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $max $span] \
    [split_by_span [lrange $sorted $half end] $max $span]]
}

# Return the centre of an instance pin in microns
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return a pin's mean clock arrival at a corner in ps, midway between early and late
proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals dac_clk $corner]]
}

# Read the tile's mean register insertion at SS and FF, in ps
proc read_tile_insertion {folder} {
  set insertion [dict create]
  foreach corner {SS FF} {
    set path $folder/farrow_tile_$corner.clock
    if {![file exists $path]} {
      error "no tile clock insertion file $path"
    }
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\w+)\s+([0-9.]+)$} $line -> name value] && $name eq $corner} {
        dict set insertion $corner $value
      }
    }
    close $channel
    if {![dict exists $insertion $corner]} {
      error "$path gives no insertion at $corner"
    }
  }
  return $insertion
}

# Return the clock port that drives a net through buffers alone, or nothing
proc ungated_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Insert a buffer at a clock net's driver, ahead of all its loads
# Returns the new net, which carries the loads.
proc pad_clock_net {net name x y {cell ""}} {
  global clock_tree_cell clock_tree_buffers
  if {$cell eq ""} {
    set cell $clock_tree_cell
  }
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output_net [odb::dbNet_create $block "${name}_clock"]
  $output_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {[to_dbu $x] - $width / 2}] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend clock_tree_buffers $buffer
  return $output_net
}

# Return the tap whose net a clock net descends from, or nothing
proc tap_of_net {net tap_nets} {
  global tap_of_net_cache
  set walked {}
  set found ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists tap_of_net_cache($name)]} {
      set found $tap_of_net_cache($name)
      break
    }
    lappend walked $name
    if {[dict exists $tap_nets $name]} {
      set found [dict get $tap_nets $name]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $walked {
    set tap_of_net_cache($name) $found
  }
  return $found
}

# Return the mean dac_clk arrival of the registers below each tap, in ps
proc tap_register_means {tap_nets corner} {
  global tap_of_net_cache
  array unset tap_of_net_cache
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sums [dict create]
  dict for {pin corners} [dict get $latencies dac_clk] {
    set tap [tap_of_net [[sta::sta_to_db_pin $pin] getNet] $tap_nets]
    if {$tap eq ""} {
      continue
    }
    dict lappend sums $tap [dict get $corners $corner]
  }
  set means [dict create]
  dict for {tap values} $sums {
    dict set means $tap [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $means
}

# Insert a buffer ahead of one clock pin
proc pad_clock_pin {iterm name cell} {
  global clock_tree_buffers
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output_net [odb::dbNet_create $block "${name}_clock"]
  $output_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $output_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  set box [[$iterm getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend clock_tree_buffers $buffer
}
