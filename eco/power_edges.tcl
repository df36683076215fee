# Power recovery, the recovered tile's abstract at the top's wires

# The top was routed against release 1.0's tile abstract, which the
# database keeps, and the recovered tile's abstract blocks a little more:
# every obstruction reaches 50.639 um for 50.603 in run power-tile-3, and
# the RVT implants are new. Run power-top-3's first sign-off on the new
# abstract found 14 spacing markers on M2 to M5 at the tiles' east edges.
# The route stage (eco/power_top_route.tcl) therefore adds the difference
# to the master, so that the router sees it, and takes the wires off the
# nets that come within a spacing of it, before its detailed route; the
# relink stage (eco/power_top_relink.tcl) then reads the top against the
# new abstract itself.

# Obstructions of a macro in a LEF
proc lef_obstructions {lef macro} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set boxes {}
  set in_macro 0
  set in_obs 0
  set layer ""
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    set first [lindex $words 0]
    if {!$in_macro} {
      if {$first eq "MACRO" && [lindex $words 1] eq $macro} {
        set in_macro 1
      }
      continue
    }
    if {$first eq "END" && [lindex $words 1] eq $macro} {
      break
    }
    if {!$in_obs} {
      if {$first eq "OBS"} {
        set in_obs 1
      }
      continue
    }
    if {$first eq "END"} {
      set in_obs 0
    } elseif {$first eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$first eq "RECT"} {
      if {$layer eq "" || [llength $words] < 5} {
        error "$lef: an OBS rectangle of $macro does not parse: [string trim $line]"
      }
      lappend boxes [list $layer {*}[lrange $words 1 4]]
    } else {
      error "$lef: an OBS line of $macro does not parse: [string trim $line]"
    }
  }
  if {!$in_macro} {
    error "$lef has no macro $macro"
  }
  if {![llength $boxes]} {
    error "$lef: $macro has no obstructions"
  }
  return $boxes
}

# Add to a master what a LEF's obstructions cover beyond its own
# Each of the master's boxes must lie inside the LEF's box on its layer;
# the difference is added as up to four boxes around it.
proc grow_obstructions {master lef} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set wanted [dict create]
  foreach entry [lef_obstructions $lef [$master getName]] {
    lassign $entry layer x0 y0 x1 y1
    dict lappend wanted $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  set added [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {![dict exists $wanted $layer] || [llength [dict get $wanted $layer]] != 1} {
      error "$lef: no single obstruction of [$master getName] on $layer"
    }
    lassign [lindex [dict get $wanted $layer] 0] n0 m0 n1 m1
    set o0 [$box xMin]; set p0 [$box yMin]; set o1 [$box xMax]; set p1 [$box yMax]
    if {$o0 < $n0 || $p0 < $m0 || $o1 > $n1 || $p1 > $m1} {
      error "[$master getName]: its $layer obstruction is not inside the one of $lef"
    }
    foreach rect [list [list $n0 $m0 $o0 $m1] [list $o1 $m0 $n1 $m1] [list $o0 $m0 $o1 $p0] [list $o0 $p1 $o1 $m1]] {
      lassign $rect a0 b0 a1 b1
      if {$a1 > $a0 && $b1 > $b0} {
        dict lappend added $layer $rect
      }
    }
    dict unset wanted $layer
  }
  # Layers that the master has no obstruction on take the LEF's whole box
  # (the RVT implants, which release 1.0's abstract lacks)
  dict for {layer rects} $wanted {
    foreach rect $rects {
      dict lappend added $layer $rect
    }
  }
  dict for {layer rects} $added {
    foreach rect $rects {
      odb::dbBox_create $master [$tech findLayer $layer] {*}$rect
    }
  }
  return $added
}

# The added boxes in the top's coordinates, by layer, as the tiles stand
# A mirrored tile has its boxes on the other side of its box.
proc tile_strips {block master_name added} {
  set strips [dict create]
  dict for {layer rects} $added {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set bbox [$inst getBBox]
      set orient [$inst getOrient]
      foreach rect $rects {
        lassign $rect a0 b0 a1 b1
        if {$orient in {MY R180}} {
          set x0 [expr {[$bbox xMax] - $a1}]; set x1 [expr {[$bbox xMax] - $a0}]
        } else {
          set x0 [expr {[$bbox xMin] + $a0}]; set x1 [expr {[$bbox xMin] + $a1}]
        }
        if {$orient in {MX R180}} {
          set y0 [expr {[$bbox yMax] - $b1}]; set y1 [expr {[$bbox yMax] - $b0}]
        } else {
          set y0 [expr {[$bbox yMin] + $b0}]; set y1 [expr {[$bbox yMin] + $b1}]
        }
        dict lappend strips $layer [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $strips
}

# Signal and clock nets with a wire or via on a layer within margin of an obstruction
proc nets_at_obstructions {block boxes margin} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    $paths begin $wire
    set near 0
    while {!$near && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
          if {![dict exists $boxes $layer]} {
            continue
          }
          foreach box [dict get $boxes $layer] {
            lassign $box x0 y0 x1 y1
            if {[$shape xMax] > $x0 - $margin && [$shape xMin] < $x1 + $margin
                && [$shape yMax] > $y0 - $margin && [$shape yMin] < $y1 + $margin} {
              set near 1
              break
            }
          }
          if {$near} {
            break
          }
        }
        if {$near} {
          break
        }
      }
    }
    if {$near} {
      lappend nets $net
    }
  }
  return $nets
}
