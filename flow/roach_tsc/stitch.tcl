# Top scan chain stitching

# Return the clock port that reaches an instance's clock pin
# The walk goes back through clock gates and buffers to a top port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port reaches [[$iterm getInst] getName]"
}

# Order flops in bands from north to south, alternately west to east and east to west
proc serpentine {flops} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band [expr {sqrt(double([$core dx]) * [$core dy] / max(1, [llength $flops]))}]
  set bands {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bands [expr {int(([$core yMax] - $y) / $band)}] [list $inst $x]
  }
  set ordered {}
  foreach index [lsort -integer [dict keys $bands]] {
    set direction [expr {$index % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 [dict get $bands $index]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Move synchronizer first stages away from the end of a chain
# A chain that ends on a first stage would give the foreign clock a scan
# path into it, so the last flop of each chain is an ordinary one.
proc keep_synchronizer_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last == [llength $chain] - 1} {
    return $chain
  }
  set tail [lrange $chain [expr {$last + 1}] end]
  return [concat [lrange $chain 0 [expr {$last - 1}]] $tail [list [lindex $chain $last]]]
}

# Return the net of a scan port bit, creating it if the port is unconnected
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Link one chain from its scan_in bit to its scan_out bit
proc stitch_chain {index flops} {
  global buffer_cell
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  set link 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${index}_[incr link]"]
      $output connect $previous
    }
  }

  # Drive scan_out from the last flop, in place of its tie cell
  set scan_out [port_net "scan_out\[$index\]"]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      foreach pin [$tie getITerms] {
        $pin disconnect
      }
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "SCAN chain $index: [llength $flops] flops from scan_in\[$index\] to scan_out\[$index\]"
}

# Stitch the top's own chains 16 to 19
# Chains 0 to 15 pass through the tiles and are wired in the RTL. The
# top's dac_clk flops are split into three chains of equal length by
# location, and its fab_clk flops form chain 19.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set by_clock [dict create dac_clk {} fab_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $by_clock $clock]} {
      error "[$inst getName] is clocked by $clock, which has no chain"
    }
    dict lappend by_clock $clock $inst
  }

  set compute [serpentine [dict get $by_clock dac_clk]]
  set count [llength $compute]
  for {set part 0} {$part < 3} {incr part} {
    set first [expr {$part * $count / 3}]
    set last [expr {($part + 1) * $count / 3 - 1}]
    stitch_chain [expr {16 + $part}] [keep_synchronizer_off_end [lrange $compute $first $last]]
  }
  stitch_chain 19 [keep_synchronizer_off_end [serpentine [dict get $by_clock fab_clk]]]
}
