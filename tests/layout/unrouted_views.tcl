# Stand-in layout views

source flow/common/openroad.tcl
set_thread_count [env_or LAYOUT_THREADS 4]

set level $::env(VIEW_LEVEL)
set database $::env(VIEW_DB)
set out $::env(VIEW_OUT)
set tile_views [env_or VIEW_TILE_VIEWS build/farrow_tile]
set start [clock seconds]
file mkdir $out/layout $out/parasitics
puts "VIEWS writing the $level netlist and estimated parasitics from $database to $out"

# Read the database and the views of one corner
# The parasitics do not depend on the corner. The power analysis runs at the
# typical corner, as sign-off's does.
set corner [expr {[env_or VIEW_IR 0] ? "TT" : "SS"}]
read_db $database
read_corners [list $corner]
if {$level eq "roach_tsc"} {
  read_liberty $tile_views/farrow_tile_$corner.lib
  read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# Rename nets and cells whose names hold spaces
# Verilog ends an escaped name at the first space, so such a net would
# break the netlist. The count is printed because the flow should not make
# them in the first place.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  if {[string first " " [$object getName]] >= 0} {
    $object rename [string map {" " _} [$object getName]]
    incr renamed
  }
}
puts "VIEWS renamed $renamed nets and cells whose names hold spaces"

# Estimate parasitics from placement
# ASAP7 has one RC set, so the typical and fast corners get a copy of the
# slow corner's file.
set_layer_parasitics
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
foreach corner {TT FF} {
  file copy -force $out/parasitics/SS.spef $out/parasitics/$corner.spef
}

# Write the netlist without physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/layout/final.v
puts "VIEWS dropped physical-only masters: $physical"

# Solve the static drop on each rail
# Activity is the default of the power analysis, not a workload, so these
# figures only exercise the IR check and are no result. The top takes about
# twelve minutes, so this step runs only when asked for.
if {[env_or VIEW_IR 0]} {
  # The platform's layer table gives M8 and M9 no resistance, so the top's
  # mesh gets the extraction rules' values.
  file mkdir $out/ir
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/ir/$net.voltage.csv
  }
}
stage_done views-$level $start

