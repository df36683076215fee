# Power recovery, setup repair on the routed database

# Take back threshold voltage swaps on paths that routing made short
# The new wires of the resized cells' nets move some paths by more than the
# sizing's floor. Each cell on such a path goes one threshold voltage
# faster (RVT to LVT, LVT to SLVT), which keeps its layout, so no net is
# routed again and the extracted parasitics stay valid.
proc faster_twin {master} {
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slower $master]} {
      set twin [string range $master 0 end-[string length $slower]]$faster
      if {[[ord::get_db] findMaster $twin] ne "NULL" && [llength [get_lib_cells -quiet */$twin]]} {
        return $twin
      }
    }
  }
  return ""
}

# Step a cell one threshold voltage faster; its cells before and after, or
# nothing where it has no faster twin
proc step_faster {block name} {
  set master [[[$block findInst $name] getMaster] getName]
  set twin [faster_twin $master]
  if {$twin eq ""} {
    return ""
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  return [list $master $twin]
}

proc repair_setup {block frozen setup_target hold_floor table} {
  set hold_floors [endpoint_floors hold $hold_floor]
  set swapped [dict create]
  for {set round 1} {$round <= 20} {incr round} {
    set short [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $setup_target]
    set changed 0
    foreach path_end $short {
      foreach name [path_cells $path_end 0] {
        if {[dict exists $frozen $name] || [dict exists $swapped $name]} {
          continue
        }
        set step [step_faster $block $name]
        if {$step ne ""} {
          dict set swapped $name $step
          incr changed
        }
      }
    }

    # Step the drivers of slew misses faster too
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      # A miss at an output port is charged to the net's driver too
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
      } elseif {[llength [set port [get_ports -quiet $pin_name]]]} {
        set net [[sta::sta_to_db_port $port] getNet]
      } else {
        error "a slew miss at $pin_name, which is no pin or port"
      }
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isOutputSignal] || [dict exists $frozen $name]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        set twin [faster_twin $master]
        if {$twin ne ""} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
          set first [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : $master}]
          dict set swapped $name [list $first $twin]
          incr changed
        }
      }
    }

    # Undo the swaps that cost a hold path its floor
    foreach path_end [endpoint_misses hold $hold_floors $hold_floor] {
      foreach name [path_cells $path_end 1] {
        if {[dict exists $swapped $name] && [lindex [dict get $swapped $name] 1] ne ""} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex [dict get $swapped $name] 0]] 0]
          dict set swapped $name [list [lindex [dict get $swapped $name] 0] ""]
        }
      }
    }
    puts [format "POWER repair round %d: %d paths under %.1f ps, %d cells one threshold voltage faster, worst setup %.2f ps SS, hold %.2f ps FF" \
      $round [llength $short] $setup_target $changed [worst_path_slack max SS] [worst_path_slack min FF]]
    if {!$changed} {
      break
    }
  }
  set channel [open $table w]
  puts $channel "instance\tsized\trepaired"
  dict for {name pair} $swapped {
    if {[lindex $pair 1] ne ""} {
      puts $channel "$name\t[join $pair \t]"
    }
  }
  close $channel
}
