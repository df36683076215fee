# Pipeline bank placement

# Banks from north to south, each with its registers and their word widths
# Packed arrays reach the netlist as one vector, so the width splits a vector
# such as branch_partial_sum back into the words of the four branches. The
# output register drives sample_out directly and takes the port's name.
set bank_registers {
  window           {window 12}
  branch_partial   {branch_partial_sum 24 branch_partial_carry 24 branch_partial_delay 15}
  branch           {branch_value 18 branch_delay 15}
  horner_1_partial {horner_1_partial_sum 29 horner_1_partial_carry 29 horner_1_partial_branch 18 horner_1_partial_delay 15}
  horner_1         {horner_1_value 19 horner_1_branch 18 horner_1_delay 15}
  horner_2_partial {horner_2_partial_sum 29 horner_2_partial_carry 29 horner_2_partial_branch 18 horner_2_partial_delay 15}
  horner_2         {horner_2_value 19 horner_2_branch 18 horner_2_delay 15}
  horner_3_partial {horner_3_partial_sum 29 horner_3_partial_carry 29}
  horner_3         {horner_3_value 19}
  output           {output_sample 12 sample_out 12}
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# Split a flop's name into its register and bit index
# Yosys names each flop after the register bit it holds, for example
# branch_partial_sum[53]$_SDFF_PN0_, with the brackets escaped in odb.
proc register_bit {name} {
  set plain [string map {\\ {}} $name]
  if {![regexp {^([^\[$]+)(?:\[([0-9]+)\])?\$} $plain -> register index]} {
    return {}
  }
  if {$index eq ""} {
    set index 0
  }
  return [list $register $index]
}

# Find the flops of every bank by name
proc find_bank_flops {} {
  global bank_block bank_registers
  set owner {}
  dict for {bank registers} $bank_registers {
    foreach {register width} $registers {
      dict set owner $register [list $bank $width]
    }
  }
  set flops {}
  foreach inst [$bank_block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set parts [register_bit [$inst getName]]
    if {![llength $parts] || ![dict exists $owner [lindex $parts 0]]} {
      continue
    }
    lassign $parts register index
    lassign [dict get $owner $register] bank width
    set word "$register\[[expr {$index / $width}]\]"
    dict lappend flops $bank [list $word [expr {$index % $width}] $inst]
  }
  return $flops
}

# Measure the logic in front of each bank
# Walk back from the bank's data inputs through gates until a flop or a port.
# Logic shared by two banks counts for the northern one.
proc cone_areas {flops} {
  global bank_registers bank_dbu
  set seen [dict create]
  set areas {}
  foreach bank [dict keys $bank_registers] {
    set area 0.0
    set queue {}
    if {[dict exists $flops $bank]} {
      foreach entry [dict get $flops $bank] {
        lappend queue [[lindex $entry 2] findITerm D]
      }
    }
    while {[llength $queue]} {
      set iterm [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getId]] || [is_register $inst]} {
          continue
        }
        dict set seen [$inst getId] 1
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $bank_dbu / $bank_dbu}]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend queue $input
          }
        }
      }
    }
    dict set areas $bank $area
  }
  return $areas
}

# Order a bank's flops by word, then by bit
proc sorted_words {entries} {
  set words {}
  foreach entry [lsort -index 1 -integer [lsort -index 0 -dictionary $entries]] {
    dict lappend words [lindex $entry 0] $entry
  }
  return $words
}

# Find the free site nearest to a target in one row
# Taps and flops placed before are avoided. Returns the lower left x in DBU.
proc free_site {row_index target_x width} {
  global row_occupied core_low_x core_high_x site_dbu
  set occupied [expr {[dict exists $row_occupied $row_index] ? [dict get $row_occupied $row_index] : {}}]
  set start [expr {$core_low_x + round(double($target_x - $core_low_x) / $site_dbu) * $site_dbu}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach x [list [expr {$start + $step * $site_dbu}] [expr {$start - $step * $site_dbu}]] {
      if {$x < $core_low_x || $x + $width > $core_high_x} {
        continue
      }
      set clear 1
      foreach span $occupied {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend row_occupied $row_index [list $x [expr {$x + $width}]]
        return $x
      }
    }
  }
  error "no free site in row $row_index near $target_x"
}

proc place_banks {slice_file} {
  global bank_block bank_registers bank_dbu bank_flop_fill
  global row_occupied core_low_x core_high_x site_dbu
  set bank_block [ord::get_db_block]
  set bank_dbu [$bank_block getDbUnitsPerMicron]

  set flops [find_bank_flops]
  dict for {bank registers} $bank_registers {
    if {![dict exists $flops $bank]} {
      error "bank $bank has no flops: registers [dict keys $registers] not found"
    }
  }

  # Rows from north to south, with what the taps already take
  set rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [$bank_block getRows]]
  set core [$bank_block getCoreArea]
  set core_low_x [$core xMin]
  set core_high_x [$core xMax]
  set core_width [expr {$core_high_x - $core_low_x}]
  set site_dbu [[[lindex $rows 0] getSite] getWidth]
  set row_index_of {}
  set index 0
  foreach row $rows {
    dict set row_index_of [[$row getBBox] yMin] $index
    incr index
  }
  set row_occupied {}
  foreach inst [$bank_block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      if {[dict exists $row_index_of [$box yMin]]} {
        dict lappend row_occupied [dict get $row_index_of [$box yMin]] [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Count the rows that each bank needs, one word after another
  set areas [cone_areas $flops]
  set total 0.0
  dict for {bank area} $areas {
    set total [expr {$total + $area}]
  }
  set row_count [llength $rows]
  set layouts {}
  set firsts {}
  set cursor 0.0
  dict for {bank registers} $bank_registers {
    set layout {}
    set needed 0
    dict for {word entries} [sorted_words [dict get $flops $bank]] {
      set width [[[lindex $entries 0 2] getMaster] getWidth]
      set per_row [expr {max(1, int($core_width * $bank_flop_fill / $width))}]
      set word_rows [expr {([llength $entries] + $per_row - 1) / $per_row}]
      lappend layout $word $entries $word_rows
      incr needed $word_rows
    }
    dict set layouts $bank [list $needed $layout]

    # Centre the bank where its logic cone ends
    # Each bank takes the share of the height that the logic in front of it
    # needs, so the bank sits below its cone and above the next one.
    set cursor [expr {$cursor + [dict get $areas $bank] / $total * $row_count}]
    dict set firsts $bank [expr {int(round($cursor - $needed / 2.0))}]
  }

  # Keep the banks apart and inside the core
  set next 0
  foreach bank [dict keys $bank_registers] {
    set first [expr {max([dict get $firsts $bank], $next)}]
    dict set firsts $bank $first
    set next [expr {$first + [lindex [dict get $layouts $bank] 0]}]
  }
  set limit $row_count
  foreach bank [lreverse [dict keys $bank_registers]] {
    set needed [lindex [dict get $layouts $bank] 0]
    set first [expr {min([dict get $firsts $bank], $limit - $needed)}]
    dict set firsts $bank $first
    set limit $first
  }
  if {$limit < 0} {
    error "the banks need more rows than the core has"
  }

  # Place each word in bit order, bit 0 to the west
  # Each flop goes on a free legal site and is made FIRM, so global placement,
  # repair and legalization place the logic around it without moving it. The
  # slice report then measures any displacement after detailed placement.
  set slices {}
  dict for {bank registers} $bank_registers {
    lassign [dict get $layouts $bank] needed layout
    set row_index [dict get $firsts $bank]
    puts [format "BANK %-16s %4d flops, cone %7.1f um2, rows %d to %d" \
      $bank [llength [dict get $flops $bank]] [dict get $areas $bank] $row_index [expr {$row_index + $needed - 1}]]
    foreach {word entries word_rows} $layout {
      set per_row [expr {([llength $entries] + $word_rows - 1) / $word_rows}]
      for {set r 0} {$r < $word_rows} {incr r} {
        set chunk [lrange $entries [expr {$r * $per_row}] [expr {($r + 1) * $per_row - 1}]]
        set row [lindex $rows $row_index]
        set pitch [expr {double($core_width) / [llength $chunk]}]
        set position 0
        foreach entry $chunk {
          lassign $entry word bit inst
          set width [[$inst getMaster] getWidth]
          set target [expr {$core_low_x + ($position + 0.5) * $pitch - $width / 2.0}]
          set x [free_site $row_index $target $width]
          set y [[$row getBBox] yMin]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend slices [list $bank $word $bit [$inst getName] $x $y]
          incr position
        }
        incr row_index
      }
    }
  }

  # Record the slices for the displacement report
  set channel [open $slice_file w]
  puts $channel "bank\tword\tbit\tinstance\tx_um\ty_um"
  foreach slice $slices {
    lassign $slice bank word bit name x y
    puts $channel [format "%s\t%s\t%d\t%s\t%.3f\t%.3f" $bank $word $bit $name \
      [expr {double($x) / $bank_dbu}] [expr {double($y) / $bank_dbu}]]
  }
  close $channel
  puts "BANK [llength $slices] flops placed in slices"
}
