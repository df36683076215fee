# Power recovery by sizing

# Cells kept as released
# Physical cells, registers, clock gates, ties and every cell on a clock
# net are kept, and so is the logic between the data ports and the
# registers, which sets the block's timing view. A port that fans out to
# every register (reset, scan enable, test mode) keeps only its buffer
# tree, since its cone holds the reset gate of every register.
proc frozen_cells {block {broadcast_ports {rst_n scan_en test_mode scan_in}} {extra {}}} {
  set frozen [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isCore] || [$master getType] ne "CORE"} {
      dict set frozen [$inst getName] physical
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $name]} {
      dict set frozen [$inst getName] sequential
    } elseif {[regexp {^(TAP|FILL|DECAP)} $name]} {
      dict set frozen [$inst getName] physical
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          dict set frozen [$inst getName] clock
        }
      }
    }
  }

  # Cells on the clock paths
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set frontier [list $net]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
          continue
        }
        if {[dict exists $frozen [$inst getName]] && [dict get $frozen [$inst getName]] eq "clock"} {
          continue
        }
        dict set frozen [$inst getName] clock
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }

  # Port logic
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $broadcast_ports} {
      lappend data_inputs $port
    }
  }
  foreach cell [get_fanout -from $data_inputs -flat -only_cells] {
    dict set frozen [get_full_name $cell] port
  }
  foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
    dict set frozen [get_full_name $cell] port
  }

  # Logic to and from the tiles' pins
  # Run power-top-1 met the tiles' timing views and missed flat timing by
  # 25.9 ps on a path into a tile's run input, whose broadcast tree it had
  # slowed. Paths into and out of the tiles are therefore kept too.
  set block_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == farrow_tile" *] \
                    -filter "direction == input || direction == output"]
  if {[llength $block_pins]} {
    foreach cell [get_fanin -to $block_pins -flat -only_cells] {
      dict set frozen [get_full_name $cell] block
    }
    foreach cell [get_fanout -from $block_pins -flat -only_cells] {
      dict set frozen [get_full_name $cell] block
    }
  }
  foreach name $broadcast_ports {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      continue
    }
    set frontier [list [[sta::sta_to_db_port $port] getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        dict set frozen [$inst getName] port
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  foreach pattern $extra {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        dict set frozen [$inst getName] listed
      }
    }
  }
  return $frozen
}

# Smaller cells of the same function
# A cell may change to a member of its family that is no wider, with less
# input capacitance, or to a slower threshold voltage of the same size.
# Fractional drives are allowed here, which the flow bars to ease routing:
# they carry most of the saving, and the ECO's detailed route shows
# whether their pins can be reached. RVT exclusive-ors are left out,
# because their fast and slow views disagree on the arcs (STA-1111) and a
# session with both corners would time them wrongly.
proc cell_key {lib_cell} {
  set capacitance 0.0
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $pin direction] eq "input"} {
      set capacitance [expr {$capacitance + [get_property $pin capacitance]}]
    }
  }
  return $capacitance
}

proc vt_rank {name} {
  return [dict get {_R 0 _L 1 _SL 2} [regsub {^.*_ASAP7_75t} $name {}]]
}

proc build_ladders {} {
  global ladders
  set families [dict create]
  foreach lib_cell [get_lib_cells -quiet */*] {
    set name [get_name $lib_cell]
    if {[dict exists $families seen $name]} {
      continue
    }
    dict set families seen $name 1
    if {![regexp {^([A-Z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> stem drive vt]} {
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|TAP|FILL|DECAP)} $stem]} {
      continue
    }
    if {$vt eq "R" && [regexp {^X(N)?OR} $stem]} {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      continue
    }
    set pins [lsort [lmap pin [get_lib_pins -of_objects $lib_cell] {get_name $pin}]]
    dict lappend families $stem [list $name [$master getWidth] [cell_key $lib_cell] [vt_rank $name] $pins]
  }
  set ladders [dict create]
  dict for {stem members} $families {
    if {$stem eq "seen"} {
      continue
    }
    foreach member $members {
      lassign $member name width key rank pins
      set smaller {}
      foreach other $members {
        lassign $other other_name other_width other_key other_rank other_pins
        if {$other_name eq $name || $other_pins ne $pins || $other_width > $width} {
          continue
        }
        if {$stem eq "HB" && [regsub {_ASAP7_75t_.*$} $other_name {}] ne [regsub {_ASAP7_75t_.*$} $name {}]} {
          continue
        }
        if {$other_key < $key - 1e-6 && $other_rank <= $rank} {
          lappend smaller [list $other_name $other_key $other_rank]
        } elseif {abs($other_key - $key) < 0.05 * $key && $other_rank < $rank && $other_width == $width} {
          lappend smaller [list $other_name $other_key $other_rank]
        }
      }
      # Take the largest step first down: the biggest remaining key, slowest VT last
      set smaller [lsort -decreasing -real -index 1 [lsort -decreasing -integer -index 2 $smaller]]
      dict set ladders $name [lmap entry $smaller {lindex $entry 0}]
    }
  }
}

# Worst slack at a cell's outputs
proc cell_slacks {inst_name} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

# Endpoints below their floor
# Each endpoint may fall to the floor, or keep its released slack where
# that was lower already.
# A session of one corner names it as the scene.
proc endpoint_misses {kind floors floor {scene ""}} {
  set misses {}
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  if {$scene eq ""} {
    set scene [expr {$kind eq "setup" ? "SS" : "FF"}]
  }
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$floor - 0.05}]] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set limit [expr {[dict exists $floors $pin] ? min([dict get $floors $pin], $floor) : $floor}]
    if {$slack < $limit - 0.05} {
      lappend misses $path_end
    }
  }
  return $misses
}

# Worst slack of the paths at a corner
# The session's worst slack figure counted thousands of endpoints at -900 ps
# after RVT swaps that a new session and the path search both time as met,
# so the passes read the worst path instead.
proc worst_path_slack {delay scene} {
  set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
}

proc endpoint_floors {kind floor {scene ""}} {
  set floors [dict create]
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  if {$scene eq ""} {
    set scene [expr {$kind eq "setup" ? "SS" : "FF"}]
  }
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $floor] {
    dict set floors [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $floors
}

# Cells on a path, and the cells that load its nets
proc path_cells {path_end with_loads} {
  set cells [dict create]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      # A port: its net's loads count, and no cell of its own
      set port [get_ports -quiet [get_full_name $pin]]
      if {!$with_loads || ![llength $port]} {
        continue
      }
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      dict set cells [[$iterm getInst] getName] 1
      set net [$iterm getNet]
    }
    if {$with_loads} {
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          dict set cells [[$iterm getInst] getName] 1
        }
      }
    }
  }
  return [dict keys $cells]
}

# Slew and load misses at the changed cells
# A miss is charged to the driver of the net where it is reported.
proc limit_misses {changed} {
  set misses {}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && [dict exists $changed $name]} {
        lappend misses $name
      }
    }
  }
  return [lsort -unique $misses]
}

# Hold buffers step to a delay cell
# A hold buffer that repair placed (hold*) may become an HB1xp67, which has
# about 60% of a BUFx2's input capacitance and delays a little more.
set hold_cell HB1xp67_ASAP7_75t_L

proc size_down {block frozen table {setup_floor 15.0} {hold_floor 15.0} {thresholds {120 80 55 40 30 22}}} {
  global ladders hold_cell
  build_ladders

  # Hold the slew below sign-off's limit with a margin
  # The resized drivers' nets are routed again afterwards, and run
  # power-top-1's new wires took 17 downsized drivers of the tiles'
  # configuration bus from under the limit to 0.45 ns.
  set_max_transition [env_or POWER_SLEW_LIMIT 260] [current_design]
  set setup_floors [endpoint_floors setup $setup_floor]
  set hold_floors [endpoint_floors hold $hold_floor]
  puts [format "POWER %d endpoints start below %.0f ps of setup, %d below %.0f ps of hold" \
    [dict size $setup_floors] $setup_floor [dict size $hold_floors] $hold_floor]

  # Hold buffers in the port logic may step to the delay cell too
  # At the top, 1,895 of the 2,208 hold buffers that toggle in the workload
  # lie between the data ports and their registers (0.85 mW of the 1.07 mW
  # of hold buffers, release 1.1). The step only slows them, so the ports'
  # hold paths gain and their setup paths are held to the floor below like
  # any other. The tile keeps its port logic whole, since the top was
  # closed against its timing view (POWER_PORT_HOLD_BUFFERS unset).
  set port_hold_buffers [env_or POWER_PORT_HOLD_BUFFERS 0]
  set hold_only [dict create]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $frozen $name]} {
      if {$port_hold_buffers && [dict get $frozen $name] eq "port" && [regexp {^hold\d} $name]
          && [string match BUFx2_* $master]} {
        dict set hold_only $name 1
        lappend candidates $name
      }
      continue
    }
    if {[dict exists $ladders $master] && [llength [dict get $ladders $master]]} {
      lappend candidates $name
    } elseif {[regexp {^(lane_hold_)?hold\d} $name] && [string match BUFx2_* $master]} {
      lappend candidates $name
    }
  }
  puts "POWER [llength $candidates] cells may change"

  set original [dict create]
  set released_slack [dict create]
  foreach name $candidates {
    dict set original $name [[[$block findInst $name] getMaster] getName]
    dict set released_slack $name [lindex [cell_slacks $name] 0]
  }
  # A cell taken back stays out for the rest of its threshold only
  # Run power-tile-1 kept each taken-back cell out for good, and most cells
  # of the 20 to 40 ps slack bins, which hold the most power, were never
  # tried again once their neighbours had settled.
  set pass 0
  set least_kept [env_or POWER_LEAST_KEPT 1]
  foreach threshold $thresholds {
    set locked [dict create]
    for {set step 1} {$step <= 3} {incr step} {
      incr pass

      # Step each cell with slack above the threshold one size down
      set changed [dict create]
      foreach name $candidates {
        if {[dict exists $locked $name]} {
          continue
        }
        lassign [cell_slacks $name] setup hold
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set hold_buffer [expr {[regexp {^(lane_hold_)?hold\d} $name] && [string match BUFx2_* $master]}]
        if {!$hold_buffer && [dict exists $hold_only $name]} {
          continue
        }
        # A hold buffer's step to a delay cell only adds delay, so its
        # own hold slack does not bar it; the hold check below still runs.
        if {$setup < $threshold || (!$hold_buffer && $hold < $hold_floor)} {
          continue
        }
        set next [lindex [dict get $ladders $master] 0]
        if {$hold_buffer} {
          set next $hold_cell
        }
        if {$next eq ""} {
          continue
        }
        dict set changed $name $master
        replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
      }
      set tried [dict size $changed]

      # Take back the changes on each path that falls below its floor
      # A changed cell goes back when the worst path through it has fallen
      # below the setup floor, or below its own released slack where that
      # was lower. Hold misses come from faster paths, so the changed loads
      # of a missing path's nets go back.
      set undone 0
      for {set round 1} {$round <= 30} {incr round} {
        set back [dict create]
        dict for {name master} $changed {
          set setup [lindex [cell_slacks $name] 0]
          if {$setup < min([dict get $released_slack $name], $setup_floor) - 0.05} {
            dict set back $name 1
          }
        }
        foreach path_end [endpoint_misses hold $hold_floors $hold_floor] {
          foreach name [path_cells $path_end 1] {
            if {[dict exists $changed $name]} {
              dict set back $name 1
            }
          }
        }
        foreach name [limit_misses $changed] {
          dict set back $name 1
        }
        if {![dict size $back]} {
          break
        }
        dict for {name _} $back {
          replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $changed $name]] 0]
          dict unset changed $name
          dict set locked $name 1
          incr undone
        }
      }
      set setup_misses [llength [endpoint_misses setup $setup_floors $setup_floor]]
      if {$setup_misses} {
        puts "POWER pass $pass: $setup_misses endpoints still below their setup floor"
        report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1
      }
      set ss_setup [worst_path_slack max SS]
      set ff_hold [worst_path_slack min FF]
      set slew_misses [sta::max_slew_violation_count]
      set load_misses [sta::max_capacitance_violation_count]
      puts [format "POWER pass %d: %d slew and %d load misses in the block" $pass $slew_misses $load_misses]
      puts [format "POWER pass %d above %.0f ps: %d cells stepped down, %d taken back, worst setup %.2f ps SS, hold %.2f ps FF" \
        $pass $threshold $tried $undone $ss_setup $ff_hold]
      if {$tried - $undone < $least_kept} {
        break
      }
    }
  }

  # Write the changes
  set channel [open $table w]
  puts $channel "instance\treleased\trecovered"
  set count 0
  foreach name $candidates {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne [dict get $original $name]} {
      puts $channel "$name\t[dict get $original $name]\t$now"
      incr count
    }
  }
  close $channel
  puts "POWER $count cells changed in all"
}
