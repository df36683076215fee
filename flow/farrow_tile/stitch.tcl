# Scan chain stitching

# Join every scan flop into one chain from scan_in to scan_out
# Flops are taken in bands from north to south, alternately west to east and
# east to west, so each link is short. SDFH has only QN, so the chain inverts
# at every flop.
proc stitch_scan_chain {} {
  global buffer_cell
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $flops]
  set band [expr {sqrt(double([$core dx]) * [$core dy] / $count)}]

  # Start at the end of the north band nearer scan_in
  set scan_in_x [[[lindex [[$block findBTerm scan_in] getBPins] 0] getBBox] xMin]
  set eastward [expr {$scan_in_x < ([$core xMin] + [$core xMax]) / 2}]
  set ordered {}
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(([$core yMax] - [lindex $flop 2]) / $band)}] $flop
  }
  foreach index [lsort -integer [dict keys $bands]] {
    set direction [expr {($index % 2 == 0) == $eastward ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $direction -index 1 [dict get $bands $index]] {
      lappend ordered [lindex $flop 0]
    }
  }

  # Link each flop to the one before
  set previous [[$block findBTerm scan_in] getNet]
  set link 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[incr link]]
      $output connect $previous
    }
  }

  # Drive scan_out from the last flop through a buffer at the pin
  set scan_out [[$block findBTerm scan_out] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      foreach pin [$tie getITerms] {
        $pin disconnect
      }
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] scan_out_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  set pin_box [[lindex [[$block findBTerm scan_out] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  puts "SCAN chain of $count flops stitched from scan_in to scan_out, bands of [format %.2f [expr {$band / [$block getDbUnitsPerMicron]}]] um"
}
