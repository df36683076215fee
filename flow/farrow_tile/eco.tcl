# Farrow tile ECO on the routed database

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
set start [clock seconds]
set reports $build/reports

read_db $build/6_route.odb
read_corners {SS FF}
set ::clock_tree_built 1
read_sdc $func_sdc
apply_dont_use
set_layer_parasitics
set block [ord::get_db_block]

# Find the ports that meet logic without a buffer
# The broadcast trees and repair leave some inputs wired straight to gates
# and scan_out straight to its flop, and every switching port needs its own
# buffer.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "dac_clk"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$net getITermCount] == 1} {
      set buffered 1
    }
  }
  if {!$buffered} {
    lappend unbuffered [$bterm getName]
  }
}
puts "ECO [llength $unbuffered] ports without their own buffer: $unbuffered"

# Buffer them, legalize and route the changed nets
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $tree_leaf_cell]
foreach name $unbuffered {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block $buffer_master eco_port_buffer_$label]
  set inner_net [odb::dbNet_create $block eco_port_net_$label]

  # Keep the port on its own net, with the buffer between it and the logic
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }

  # Put the buffer at the pin and drop the port net's old wires
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
stage_done eco_placement $start

set_thread_count $route_threads
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
stage_done eco_route $start

write_db $build/6_eco.odb
