# Registers that drive tile inputs

# Count a net's pins other than scan inputs
# Until the chains are stitched, each scan flop's SI is looped to its own
# output, which does not count as a load here.
proc functional_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      incr count
    }
  }
  return $count
}

# Return the instance that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Give every tile its own copy of each register that drives its control inputs
# A register reached through at most one inverter, whose output goes only
# to tile pins, is copied for each tile beyond the first, together with its
# inverter. The copies are placed later above each tile's column.
proc copy_tile_drivers {pin_names} {
  global tile_drivers
  set block [ord::get_db_block]
  set tile_drivers {}
  set copies 0
  foreach pin_name $pin_names {
    set nets [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "farrow_tile"} {
        set iterm [$inst findITerm $pin_name]
        dict lappend nets [[$iterm getNet] getId] $iterm
      }
    }
    dict for {id tile_pins} $nets {
      set net [[lindex $tile_pins 0] getNet]
      if {[functional_pins $net] != [llength $tile_pins] + 1} {
        continue
      }
      set inverter NULL
      set register [net_driver $net]
      if {$register ne "NULL" && [string match INV* [[$register getMaster] getName]]} {
        set inverter $register
        set inner_net [[$inverter findITerm A] getNet]
        if {[functional_pins $inner_net] != 2} {
          continue
        }
        set register [net_driver $inner_net]
      }
      if {$register eq "NULL" || ![string match SDFH* [[$register getMaster] getName]]} {
        continue
      }
      lappend tile_drivers [list $register $inverter [lindex $tile_pins 0]]
      foreach iterm [lrange $tile_pins 1 end] {
        set label "[regsub -all {[^A-Za-z0-9_]} $pin_name _]_[incr copies]"
        set copy [odb::dbInst_create $block [$register getMaster] "tile_driver_$label"]
        foreach pin {CLK D SE} {
          [$copy findITerm $pin] connect [[$register findITerm $pin] getNet]
        }
        set copy_output [odb::dbNet_create $block "tile_driver_${label}_qn"]
        [$copy findITerm QN] connect $copy_output
        [$copy findITerm SI] connect $copy_output
        set copy_inverter NULL
        if {$inverter ne "NULL"} {
          set copy_inverter [odb::dbInst_create $block [$inverter getMaster] "tile_driver_inverter_$label"]
          [$copy_inverter findITerm A] connect $copy_output
          set copy_output [odb::dbNet_create $block "tile_driver_${label}_out"]
          [$copy_inverter findITerm Y] connect $copy_output
        }
        $iterm disconnect
        $iterm connect $copy_output
        lappend tile_drivers [list $copy $copy_inverter $iterm]
      }
    }
  }
  global_connect
  puts "CLONE [llength $tile_drivers] tile driver registers, $copies of them copies"
}

# Put each tile driver above its tile's column, in the north band
# Tiles of the lower row take their inputs across the central channel, so
# every driver stands just north of the tile array.
proc place_tile_drivers {} {
  global tile_drivers
  set block [ord::get_db_block]
  set array_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "farrow_tile"} {
      set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
    }
  }
  set above [expr {$array_top + 2 * [$block getDbUnitsPerMicron]}]
  foreach driver $tile_drivers {
    lassign $driver register inverter iterm
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach inst [list $register $inverter] {
      if {$inst ne "NULL"} {
        $inst setLocation $x $above
        $inst setPlacementStatus PLACED
      }
    }
  }
}
