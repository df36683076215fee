# Roach-TSC top abstract and netlists

source flow/common/openroad.tcl
set_thread_count [env_or VIEW_THREADS 4]
set start [clock seconds]
set build [env_or TOP_BUILD_DIR build/roach_tsc]
set views $::env(VIEW_DIR)
file mkdir $views
read_db $build/6_final.odb
set block [ord::get_db_block]

# Write the netlist for LVS
# It keeps fillers, taps and decaps, with every cell's supply pins.
write_verilog -include_pwr_gnd $views/roach_tsc.lvs.v

# Write the netlist for simulation and STA
# Every master without a signal pin is left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $views/roach_tsc.v
puts "STAGE netlists written to $views/roach_tsc.lvs.v and $views/roach_tsc.v"
puts "VIEWS left out of $views/roach_tsc.v: [join [lsort $physical] {, }]"

# Add the M8 straps to the supply pins
# The grid makes pins of the M9 straps only. The M8 straps over the tiles
# join in, so that the abstract offers both layers, but not the M8 patches
# that the grid adds around its vias. The database is not written back.
set m8 [[ord::get_db_tech] findLayer M8]
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set straps 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  puts "VIEWS $supply pins: [llength [$bterm getBPins]], $straps of them M8 straps"
}

# Write the physical abstract
# Every layer that the top uses is blocked whole, as for the tile.
write_abstract_lef -bloat_occupied_layers $views/roach_tsc.lef
puts "STAGE abstract written to $views/roach_tsc.lef"
stage_done views_layout $start
