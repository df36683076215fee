# Power recovery, the nets to route again after sizing

# A cell that changed its drive has new pin shapes, so its nets lose their
# wires, and so does every other signal net with an M1 shape or a first via
# over it. M2 and the second vias count only over a cell whose old or new
# view has M2 shapes: the logic cells that the sizing changes have their
# pins and obstructions on M1. Run power-top-3 counted M2 over every resized
# cell and routed 2,176 crossing nets again, among them the long scan input
# net of lane 15, whose new route lost 9 ps in shift mode. A
# threshold voltage swap keeps the layout of the cell. Clock nets that only
# cross a resized cell keep their wires, to hold the insertion as released.

# Whether a view has shapes on M2, in its pins or obstructions
proc master_has_m2 {master} {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M2"} {
      return 1
    }
  }
  return 0
}

proc reroute_resized {block tables listing} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set resized {}
  foreach table $tables {
    set channel [open $table]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] name released recovered
      if {[regsub {_ASAP7_75t_.*$} $released {}] ne [regsub {_ASAP7_75t_.*$} $recovered {}]} {
        set m2 0
        foreach master_name [list $released $recovered] {
          set master [[ord::get_db] findMaster $master_name]
          if {$master eq "NULL"} {
            error "no view $master_name for $name"
          }
          set m2 [expr {$m2 || [master_has_m2 $master]}]
        }
        lappend resized [list [$block findInst $name] $m2]
      }
    }
    close $channel
  }

  set nets [dict create]
  set buckets [dict create]
  set with_m2 0
  foreach entry $resized {
    lassign $entry inst m2
    incr with_m2 $m2
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend buckets $x,[expr {[$box yMin] / $bin}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $m2]
    }
  }
  set touched [dict size $nets]

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} {
      continue
    }
    $paths begin $wire
    set crossing 0
    while {!$crossing && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        set needs_m2 [expr {$layer eq "M2"}]
        set y_bin [expr {[$shape yMin] / $bin}]
        for {set x [expr {[$shape xMin] / $bin - 1}]} {$x <= [$shape xMax] / $bin} {incr x} {
          foreach y [list [expr {$y_bin - 1}] $y_bin [expr {$y_bin + 1}]] {
            if {![dict exists $buckets $x,$y]} {
              continue
            }
            foreach box [dict get $buckets $x,$y] {
              lassign $box x0 y0 x1 y1 m2
              if {$needs_m2 && !$m2} {
                continue
              }
              if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                set crossing 1
                break
              }
            }
          }
        }
        if {$crossing} {
          break
        }
      }
    }
    if {$crossing} {
      dict set nets [$net getName] $net
    }
  }
  puts [format "POWER %d cells resized (%d with M2 shapes), %d of their nets and %d crossing nets lose their wires" \
    [llength $resized] $with_m2 $touched [expr {[dict size $nets] - $touched}]]

  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set channel [open $listing w]
  puts $channel [join [lsort [dict keys $nets]] "\n"]
  close $channel
  return [dict size $nets]
}
