# Farrow tile scan flop swap

source flow/common/openroad.tcl
set start [clock seconds]
set build build/farrow_tile

read_views
read_verilog $build/1_synth.v
link_design farrow_tile

set db [ord::get_db]
set block [ord::get_db_block]

# Tie every scan input to one tie-low cell
# The chain is stitched by location after global placement. Until then the
# scan inputs hold 0, and the placement stage lifts them off this net first.
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
set scan_tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low_cell]
[$scan_tie findITerm L] connect $scan_tie_net
set scan_enable [$block findNet scan_en]

# Swap each flop for its scan twin
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_.*)$} $master -> kind flavor]} {
    continue
  }
  if {![dict exists $scan_twins $kind]} {
    error "no scan twin for $master ([$inst getName])"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $kind]$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Check that no plain flop is left
set plain 0
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]]} {
    incr plain
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
}
if {$plain} {
  error "$plain flops have no scan twin"
}
puts [format "SCAN cells %d area %.1f um2 scan flops %d" $cells $area $swapped]

write_db $build/2_scan.odb
stage_done scan $start
