# Roach-TSC top floorplan

source flow/roach_tsc/setup.tcl
read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Round down or up to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Return the lane or bank number in an instance name
proc instance_index {inst} {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "no index in the instance name [$inst getName]"
  }
  return $index
}

# Find the tiles, the SRAMs and the standard cell area
set tiles [dict create]
set srams [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "farrow_tile"} {
    dict set tiles [instance_index $inst] $inst
  } elseif {[$master getName] eq $sram_master} {
    dict set srams [instance_index $inst] $inst
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
foreach {kind found count} [list tile $tiles 16 SRAM $srams 8] {
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $found $index]} {
      error "no $kind with index $index"
    }
  }
  if {[dict size $found] != $count} {
    error "expected $count of kind $kind, found [dict size $found]"
  }
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [[[dict get $srams 0] getMaster] getWidth]]
set sram_height [microns [[[dict get $srams 0] getMaster] getHeight]]
set macro_area [expr {16 * $tile_width * $tile_height + 8 * $sram_width * $sram_height}]
puts [format "FLOORPLAN tile %.3f x %.3f um, SRAM %.3f x %.3f um, standard cells %.0f um2" \
  $tile_width $tile_height $sram_width $sram_height $cell_area]

# Size the core for the starting utilization at about 2:1
# Grids: 0.432 um is a whole number of sites and M5 tracks, 2.16 um a whole
# number of rows and M4 tracks, so macros placed on them keep their pins on
# the top's tracks.
set utilization 0.52
set x_grid 0.432
set y_grid 2.16
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set core_height [snap_up [expr {sqrt($core_area / 2.0)}] $y_grid]
set core_width [snap_up [expr {$core_area / $core_height}] $x_grid]
set margin 4.32
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Lay out the tile array against the east edge
# Column c holds lane 2c in the top row and lane 2c+1 in the bottom row.
# Pitches are rounded down, so no channel is wider than 12 um.
set channel 12.0
set column_pitch [snap_down [expr {$tile_width + $channel}] $x_grid]
set row_pitch [snap_down [expr {$tile_height + $channel}] $y_grid]
set array_width [expr {7 * $column_pitch + $tile_width}]
set array_height [expr {$row_pitch + $tile_height}]
set array_left [snap_down [expr {$core_right - $array_width}] $x_grid]
set band_height [expr {$core_height - $array_height}]
set west_band_right [expr {$array_left - $channel}]
if {$band_height < 40.0 || $west_band_right - $core_left < 2 * $sram_width + 20.0} {
  error "the core leaves no room for the bands around the tile array"
}

# Share the height left over between the north and south bands
# The north band holds the sample register, the previous-word lanes and the
# window nets, the south band only the output register.
set array_bottom [expr {$core_bottom + [snap_down [expr {0.45 * $band_height}] $y_grid]}]
set array_top [expr {$array_bottom + $array_height}]

# Place the tiles
dict for {lane inst} $tiles {
  set column [expr {$lane / 2}]
  set x [expr {$array_left + $column * $column_pitch}]
  if {$lane % 2 == 0} {
    set y [expr {$array_bottom + $row_pitch}]
  } else {
    set y $array_bottom
  }
  place_inst -name [$inst getName] -location [list $x $y] -orientation R0 -status FIRM
}

# Place the SRAMs in two columns of four in the west band
# Memory b (reference set) sits in the west column, mirrored so its pins face
# east, and memory b+4 (observation set) beside it in the east column, so
# both columns face the capture and correlator logic between them.
set sram_pitch [snap_up [expr {$sram_height + 4.0}] $y_grid]
set sram_west_x $core_left
set sram_east_x [snap_down [expr {$west_band_right - $sram_width}] $x_grid]
dict for {bank inst} $srams {
  set y [expr {$array_bottom + ($bank % 4) * $sram_pitch}]
  if {$bank < 4} {
    place_inst -name [$inst getName] -location [list $sram_west_x $y] -orientation MY -status FIRM
  } else {
    place_inst -name [$inst getName] -location [list $sram_east_x $y] -orientation R0 -status FIRM
  }
}

# Keep top logic out of the channels
# The blockages are hard, because the placer fills soft ones. The clock
# tree step places its channel buffers by script.
proc block_channel {x1 y1 x2 y2} {
  global block dbu
  odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set row_top [expr {$array_bottom + $tile_height}]
block_channel $array_left $row_top $core_right [expr {$array_bottom + $row_pitch}]
for {set column 0} {$column < 7} {incr column} {
  set x [expr {$array_left + $column * $column_pitch + $tile_width}]
  block_channel $x $array_bottom [expr {$array_left + ($column + 1) * $column_pitch}] $array_top
}
block_channel $west_band_right $array_bottom $array_left $array_top

# Place a pin on its track at the die edge
proc place_edge_pin {name edge position} {
  global die_width die_height
  if {$edge eq "north" || $edge eq "south"} {
    set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.3} -force_to_die_boundary
  } else {
    set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list 0.0 $y] -pin_size {0.3 0.024} -force_to_die_boundary
  }
}

# Place sample_data above and dac_data below each lane's column
# The two lanes of a column share its width, lane 2c to the west.
set bit_pitch [expr {$tile_width / 24.0}]
for {set lane 0} {$lane < 16} {incr lane} {
  set column [expr {$lane / 2}]
  set lane_left [expr {$array_left + $column * $column_pitch + ($lane % 2) * $tile_width / 2.0}]
  for {set bit 0} {$bit < 12} {incr bit} {
    set index [expr {12 * $lane + $bit}]
    set x [expr {$lane_left + ($bit + 0.5) * $bit_pitch}]
    place_edge_pin "sample_data\[$index\]" north $x
    place_edge_pin "dac_data\[$index\]" south $x
  }
}

# Place sample_valid over the central column gap, where the register bank is centred
place_edge_pin sample_valid north [expr {$array_left + 4 * $column_pitch - $channel / 2.0}]

# Place dac_clk at the southwest corner
place_edge_pin dac_clk west [expr {$core_bottom + 1.0}]

# Spread the other west pins in data flow order from south to north
# Observation data enters beside the capture logic, the AHB port beside the
# register file above the SRAM columns, and the scan ports at the top.
set west_pins {dac_rst_n obs_valid}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend west_pins "obs_data\[$bit\]"
}
lappend west_pins fab_clk ahb_hresetn ahb_hsel ahb_hwrite ahb_hready
foreach {bus width} {ahb_htrans 2 ahb_hsize 3 ahb_haddr 16 ahb_hwdata 32 ahb_hrdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west_pins "$bus\[$bit\]"
  }
}
lappend west_pins ahb_hreadyout ahb_hresp scan_en test_mode
for {set bit 0} {$bit < 20} {incr bit} {
  lappend west_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set west_first [expr {$core_bottom + 6.0}]
set west_pitch [expr {($core_top - 2.0 - $west_first) / ([llength $west_pins] - 1)}]
set position $west_first
foreach pin $west_pins {
  place_edge_pin $pin west $position
  set position [expr {$position + $west_pitch}]
}

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "port [$bterm getName] has no pin"
  }
}

# Insert taps and end caps
# Rows are cut 2 um around every macro, which is the SRAMs' halo and keeps
# cells clear of the tiles' edge pins.
set macro_halo 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report
report_design_area
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "FLOORPLAN utilization %.1f%% of the core, taps and macros included" \
  [expr {100.0 * $used_area / ($core_width * $core_height)}]]
set channel_report [open $build/reports/floorplan.txt w]
puts $channel_report [format "die %.3f x %.3f um" $die_width $die_height]
puts $channel_report [format "core %.3f x %.3f um at (%.3f, %.3f)" $core_width $core_height $core_left $core_bottom]
puts $channel_report [format "tile array at (%.3f, %.3f), column pitch %.3f um, row pitch %.3f um" \
  $array_left $array_bottom $column_pitch $row_pitch]
puts $channel_report [format "channels %.3f um between columns, %.3f um between rows" \
  [expr {$column_pitch - $tile_width}] [expr {$row_pitch - $tile_height}]]
puts $channel_report [format "north band %.3f um, south band %.3f um, west band %.3f um" \
  [expr {$core_top - $array_top}] [expr {$array_bottom - $core_bottom}] [expr {$west_band_right - $core_left}]]
puts $channel_report [format "SRAM columns at x = %.3f (MY) and %.3f (R0), pitch %.3f um" $sram_west_x $sram_east_x $sram_pitch]
close $channel_report

write_db $build/3_floorplan.odb
