# Farrow tile floorplan

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
set start [clock seconds]

read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value pitch} {
  return [expr {round(double($value) / $pitch) * $pitch}]
}

# Size the core from the cell area
set site [find_site $site_name]
set site_width [micron [$site getWidth]]
set row_height [micron [$site getHeight]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}

proc make_outline {core_area} {
  global aspect_ratio site_width row_height core_margin site_name platform_dir
  global core_width core_height die_width die_height
  set core_width [snap [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
}

proc tap_area {} {
  global block tap_cell
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} {
      set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
  }
  return $area
}

# Size the core for the cells, then again with the taps of that outline
# Taps count as cells in the utilization, and their number follows the row
# count, so the second outline gives them their share of the core.
make_outline [expr {$cell_area / $target_utilization}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set taps [tap_area]
tapcell_ripup
make_outline [expr {($cell_area + $taps) / $target_utilization}]
puts [format "FLOORPLAN cells %.1f um2, taps %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $taps $core_width $core_height $die_width $die_height]

# Insert well taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Order the ports by bus and bit
proc port_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc sorted_ports {names} {
  set keyed {}
  foreach name $names {
    lappend keyed [concat [port_key $name] [list $name]]
  }
  return [lmap entry [lsort -index 0 [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

# Find the pin slots of an edge on the pin layer's tracks
# Slots are spread evenly along the edge and kept clear of the M5 power
# straps, so that every pin can be reached on its own layer.
proc strap_clear {x} {
  global core_margin strap_offset strap_pitch strap_width strap_spacing pin_strap_keepout
  set low [expr {-$pin_strap_keepout}]
  set high [expr {2 * $strap_width + $strap_spacing + $pin_strap_keepout}]
  set phase [expr {fmod($x - $core_margin - $strap_offset, $strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $strap_pitch}]
  }
  return [expr {!($phase < $high || $phase > $strap_pitch + $low)}]
}

proc edge_slots {count length track_offset track_pitch avoid_straps} {
  global pin_corner_keepout
  set step [expr {($length - 2 * $pin_corner_keepout) / $count}]
  set slots {}
  set previous -1
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$pin_corner_keepout + ($i + 0.5) * $step}]
    set track [expr {round(($x - $track_offset) / $track_pitch)}]
    set position [expr {$track_offset + $track * $track_pitch}]
    while {$track <= $previous || ($avoid_straps && ![strap_clear $position])} {
      incr track
      set position [expr {$track_offset + $track * $track_pitch}]
    }
    set previous $track
    lappend slots $position
  }
  return $slots
}

# Read the pin layers' track origin and pitch in microns
proc tracks {layer_name axis} {
  global block
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPattern$axis 0] origin count step
  return [list [micron $origin] [micron $step]]
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $name
  } elseif {$name ne "dac_clk"} {
    lappend inputs $name
  }
}

# Place inputs on the north edge, samples west of the control pins
set samples [sorted_ports [lsearch -all -inline -glob $inputs sample_in*]]
set controls [sorted_ports [lsearch -all -inline -not -glob $inputs sample_in*]]
set north [concat $samples $controls]
set slots [edge_slots [llength $north] $die_width {*}[tracks $pin_layer_vertical X] 1]
foreach name $north x $slots {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
}

# Place outputs on the south edge, bit 0 to the west
set south [concat [sorted_ports [lsearch -all -inline -glob $outputs sample_out*]] \
  [sorted_ports [lsearch -all -inline -not -glob $outputs sample_out*]]]
set slots [edge_slots [llength $south] $die_width {*}[tracks $pin_layer_vertical X] 1]
foreach name $south x $slots {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
}

# Place the clock in the middle of the west edge
lassign [tracks $pin_layer_horizontal Y] origin pitch
set clock_y [expr {$origin + round(($die_height / 2 - $origin) / $pitch) * $pitch}]
place_pin -pin_name dac_clk -layer $pin_layer_horizontal -location [list 0 $clock_y] -force_to_die_boundary

# Report
puts [format "FLOORPLAN north %d pins, south %d pins" [llength $north] [llength $south]]
report_design_area
write_db $build/3_floorplan.odb
stage_done floorplan $start
