# Roach-TSC top power grid

source flow/roach_tsc/setup.tcl
read_db $build/3_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Find the channel east of the first tile column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "farrow_tile"} {
    continue
  }
  set box [$inst getBBox]
  lappend tile_lefts [expr {[$box xMin] / double($dbu)}]
  set tile_width [expr {[$box getDX] / double($dbu)}]
}
set tile_lefts [lsort -real -unique $tile_lefts]
set column_pitch [expr {[lindex $tile_lefts 1] - [lindex $tile_lefts 0]}]
set channel_centre [expr {[lindex $tile_lefts 0] + ($tile_width + $column_pitch) / 2.0}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Lay the M9 straps so that VDD and VSS straps run down every channel
# Twelve strap pairs to a tile column put two pairs in each channel and
# keep the rails there, cut off by the tiles, on the mesh. Run top-ir-column
# (six pairs) read its worst drop on rails 7 um from the nearest strap: the
# rails' 18 nm M2 has about 46 ohm a micron, so halving the strap pitch
# quarters that part of the drop, and feeds each SRAM and bump pad from
# twice as many straps. M9 carries no signals.
set strap_width 1.6
set strap_pitch [expr {$column_pitch / 12.0}]
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
set first_vdd [expr {$channel_centre - $strap_pitch / 4.0 - $strap_width / 2.0}]
set strap_offset [expr {fmod($first_vdd - $core_left, $strap_pitch)}]
puts [format "PDN M9 straps %.2f um wide, pitch %.3f um, offset %.3f um" $strap_width $strap_pitch $strap_offset]
# Lay the M8 straps over the tiles at the M9 straps' pitch
# Sign-off's IR analysis feeds each tile's current into the middle of each
# of its M5 supply straps. With six pairs to a column (10.5 um apart) that
# point lay 2.2 um (VDD) and 3.1 um (VSS) along the 0.12 um M5 strap from
# the nearest stack, and with the tile's sustained workload (11.8 mW) the
# top's drop read 3.42%, all of it at the tiles. Twelve pairs, offset so
# that a VSS and a VDD strap lie 1.3 um either side of the tiles' middle
# row, brought it to 2.27% on the same grid (run exp-ir-grid).
set m8_pitch [expr {$column_pitch / 12.0}]
set m8_spacing [expr {$m8_pitch / 2.0 - $strap_width}]
set m8_offset 1.872
set m8_middle_limit 1.4

# Build the M9 straps over the core with M1 and M2 rails under the rows
# The M9 straps are the top's supply pins until the bumps are added.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
# Add a VDD strap on the core's west edge
# The first VDD strap of the pattern lies 5.5 um inside the core. Run
# make-signoff-2 read its worst VDD drop, 2.60% against 2.5%, on the rails
# west of it, where clock pad buffers under the west SRAM column drew their
# current along 5.5 um of M1 and M2 rail (a further 0.9% over the rows
# below). A strap on the edge joins those rails' ends to each other and
# to the rows around them. pdngen centres it on the core's edge, so it
# overhangs the core by half its width; with any offset that put it wholly
# inside the core, pdngen left it out without a message. Its centre lies
# 8.4 um from the SRAM column's pads, so no bump feeds it directly.
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset 0 -number_of_straps 1 -nets VDD
add_pdn_connect -grid core -layers {M1 M2}
# Each rail crossing gets a stack one cut wide. pdngen's default stack spans
# the whole 1.6 um strap on every layer from M3 to M8, which walled off the
# strap columns from signal routing. A stack two cuts wide (run top-route-3)
# broke the deck's V6 spacing (V6 cuts 34 nm apart against 45) and bent M5,
# where the two-cut M4-M5 via's M5 crossed the single M5-M6 via's; one cut
# on every layer nests each layer's shapes.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Cross the tiles with M8 straps joined to their M5 straps and to M9
# The cut pitches keep the via arrays at the deck's spacing (V6 and V7 at
# 45 nm, V8 at 57 nm), which pdngen's default arrays break. Six rows at most
# keep the stacks' M6 and M7 shapes within the deck's 640 nm width, which
# the full 1.6 um arrays broke.
define_pdn_grid -name tiles -macro -cells farrow_tile -grid_over_boundary
add_pdn_stripe -grid tiles -layer M8 -width $strap_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAMs' M4 pins to the M9 straps, six columns at most a stack
define_pdn_grid -name srams -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M9} -cut_pitch {0.098 0.098} -max_columns 6

pdngen

# Check that both supplies' M8 straps pass near each tile's middle row
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "farrow_tile"} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach supply {VDD VSS} {
    set nearest 1e9
    foreach wire [[$block findNet $supply] getSWires] {
      foreach strap [$wire getWires] {
        if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M8"
            || [$strap xMax] < [$box xMin] || [$strap xMin] > [$box xMax]} {
          continue
        }
        set nearest [expr {min($nearest, abs(([$strap yMin] + [$strap yMax]) / 2.0 - $middle))}]
      }
    }
    set nearest [expr {$nearest / $dbu}]
    if {$nearest > $m8_middle_limit} {
      error [format "PDN %s: nearest %s M8 strap %.3f um from the middle row, more than %.1f um" \
        [$inst getName] $supply $nearest $m8_middle_limit]
    }
    puts [format "PDN %s: %s M8 strap %.3f um from the middle row" [$inst getName] $supply $nearest]
  }
}
write_db $build/4_pdn.odb
