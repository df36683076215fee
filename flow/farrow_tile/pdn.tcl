# Farrow tile power grid

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
set start [clock seconds]

read_db $build/3_floorplan.odb

# Connect the cells' supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 as the tile's supply pins
# Nothing is drawn above M5: the top reaches the straps from its own mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the supply pins
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  puts "PDN $net pins on [lsort -unique $layers], [llength $layers] shapes"
}

write_db $build/4_pdn.odb
stage_done pdn $start
