# Roach-TSC scan flop swap

source flow/roach_tsc/setup.tcl

# Read the physical views and the netlist
read_views
read_lef $tile_views/farrow_tile.lef
read_lef $sram_lef
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in the netlist"
}

# Swap every plain flop for its scan twin
# odb swaps masters only between cells with the same pins, so each flop is
# rebuilt under its own name. Its scan input is looped to its own output
# until the chains are stitched after global placement.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_\w+)$} $master_name -> plain suffix]} {
    continue
  }
  if {![dict exists $scan_twins $plain]} {
    error "$master_name has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $plain]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "SCAN $swapped flops replaced by their scan twins"

# Check that no plain flop is left
set plain_left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
if {$plain_left > 0} {
  error "$plain_left flops have no scan twin"
}

write_db $build/2_scan.odb
