# Farrow tile picture boxes

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
source flow/farrow_tile/banks.tcl
read_db $build/5_place.odb
set bank_block [ord::get_db_block]
set dbu [$bank_block getDbUnitsPerMicron]

proc box_line {channel kind box {grow 0.0}} {
  global dbu
  puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind \
    [expr {[$box xMin] / double($dbu) - $grow}] [expr {[$box yMin] / double($dbu) - $grow}] \
    [expr {[$box xMax] / double($dbu) + $grow}] [expr {[$box yMax] / double($dbu) + $grow}]]
}

# Name the bank of every slice flop
set bank_of {}
set flops [find_bank_flops]
set index 0
foreach bank [dict keys $bank_registers] {
  foreach entry [dict get $flops $bank] {
    dict set bank_of [[lindex $entry 2] getName] [format "%02d:%s" $index $bank]
  }
  incr index
}

# Write the outline, cells, straps and pins
set channel [open $build/reports/picture_boxes.tsv w]
puts $channel "kind\tx0\ty0\tx1\ty1"
box_line $channel die [$bank_block getDieArea]
foreach inst [$bank_block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $bank_of $name]} {
    set kind bank:[dict get $bank_of $name]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind logic
  }
  box_line $channel $kind [$inst getBBox]
}
foreach net {VDD VSS} {
  foreach swire [[$bank_block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        box_line $channel strap $wire
      }
    }
  }
}
foreach bterm [$bank_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      box_line $channel pin $box 0.3
    }
  }
}
close $channel
puts "STAGE picture boxes written to $build/reports/picture_boxes.tsv"
