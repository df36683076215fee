# Lighter clock pads

# Swap the strong pads inside the pad chains for lighter buffers
# The chains that delay the top's register groups to the tiles' insertion
# are mostly BUFx16f driving the next pad. Inside a chain each pad drives
# one more pad, so a lighter buffer serves. Each pad takes one of the
# lighter cells below, whose delay against a BUFx16f in the same place
# was measured on release 1.1 (mean ps at SS and FF, run power-pads-1), and the
# chain's end must arrive within pad_tolerance of its released time at
# both corners. Chains that clock a port register keep their pads, because
# the port registers' match at SS and FF rests on them.
set pad_choices {
  BUFx4_ASAP7_75t_L   6.99  3.14
  BUFx4_ASAP7_75t_SL  2.79  2.06
  BUFx3_ASAP7_75t_SL -4.05 -2.75
  BUFx4f_ASAP7_75t_L -1.26 -1.88
  BUFx6f_ASAP7_75t_L -3.04 -2.68
  BUFx5_ASAP7_75t_SL -0.69 -0.11
  BUFx8_ASAP7_75t_L   4.23  1.95
  BUFx10_ASAP7_75t_L  1.38  0.31
}
set pad_tolerance 1.0
set pad_slip 0.3

# Distance of a chain end's change outside its bounds
proc bound_miss {bounds ss ff} {
  lassign $bounds ss_low ss_high ff_low ff_high
  return [expr {max(0.0, $ss_low - $ss, $ss - $ss_high, $ff_low - $ff, $ff - $ff_high) + 0.01 * (abs($ss) + abs($ff))}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Registers below a clock net
proc clocked_registers {net} {
  set registers {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach inst [net_loads $net] {
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        lappend frontier [output_net $inst]
      } else {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

proc chain_arrivals {end} {
  set pin [$end getName]/Y
  return [list [pin_arrival $pin SS] [pin_arrival $pin FF]]
}

proc repad_chains {block table cells_table {guard 12.0}} {
  global pad_choices pad_tolerance pad_slip

  # Find the port registers and the registers of the closest paths
  # The port registers are those of the sample, observation and DAC ports,
  # as the clock tree counts them. A chain that clocks the capture register
  # of a close hold path may only arrive earlier at FF, one that clocks its
  # launch register only later, and the reverse for close setup paths at SS.
  set kept_registers [dict create]
  set port_pins [concat \
    [get_fanout -from [get_ports {sample_data[*] sample_valid obs_data[*] obs_valid}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {dac_data[*]}] -startpoints_only -flat]]
  foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set kept_registers [[$iterm getInst] getName] port
    }
  }
  set sides [dict create]
  foreach {delay scene} {min FF max SS} {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max $guard] {
      foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] side {launch capture} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
          dict set sides [[$iterm getInst] getName] $delay,$side 1
        }
      }
    }
  }

  # Collect the chains by their last pad
  set chains [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_pad_* $name] || [string match clock_pad_lane_hold* $name]
        || ![string match BUFx16f_* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [net_loads [output_net $inst]]
    if {[llength $loads] != 1 || ![string match clock_pad_* [[lindex $loads 0] getName]]} {
      continue
    }
    set end [lindex $loads 0]
    while {1} {
      set loads [net_loads [output_net $end]]
      if {[llength $loads] == 1 && [string match clock_pad_* [[lindex $loads 0] getName]]} {
        set end [lindex $loads 0]
      } else {
        break
      }
    }
    dict lappend chains [$end getName] $inst
  }

  # Swap the pads of each chain without port registers
  set channel [open $table w]
  puts $channel "chain\tpads\tregisters\tss_change_ps\tff_change_ps\tcells"
  set cells_channel [open $cells_table w]
  puts $cells_channel "instance\treleased\trecovered"
  set swapped 0
  set kept 0
  dict for {end_name pads} $chains {
    set end [$block findInst $end_name]
    set registers [clocked_registers [output_net $end]]
    set ports 0
    foreach name $registers {
      if {[dict exists $kept_registers $name]} {
        incr ports
      }
    }
    if {$ports} {
      puts "POWER chain $end_name keeps its [llength $pads] pads: $ports port registers below"
      incr kept [llength $pads]
      continue
    }
    lassign [chain_arrivals $end] ss_before ff_before
    set bounds [list -$pad_tolerance $pad_tolerance -$pad_tolerance $pad_tolerance]
    foreach name $registers {
      if {![dict exists $sides $name]} {
        continue
      }
      lassign $bounds ss_low ss_high ff_low ff_high
      dict for {key _} [dict get $sides $name] {
        switch $key {
          min,capture {set ff_high [expr {min($ff_high, $pad_slip)}]}
          min,launch {set ff_low [expr {max($ff_low, -$pad_slip)}]}
          max,capture {set ss_low [expr {max($ss_low, -$pad_slip)}]}
          max,launch {set ss_high [expr {min($ss_high, $pad_slip)}]}
        }
      }
      set bounds [list $ss_low $ss_high $ff_low $ff_high]
    }

    # Choose each pad's cell so that the running change stays small
    set ss_sum 0.0
    set ff_sum 0.0
    set choice [dict create]
    foreach pad $pads {
      set best ""
      foreach {cell ss ff} $pad_choices {
        set score [bound_miss $bounds [expr {$ss_sum + $ss}] [expr {$ff_sum + $ff}]]
        if {$best eq "" || $score < [lindex $best 1] - 0.3} {
          set best [list $cell $score $ss $ff]
        }
      }
      lassign $best cell score ss ff
      set ss_sum [expr {$ss_sum + $ss}]
      set ff_sum [expr {$ff_sum + $ff}]
      dict set choice [$pad getName] [list [[$pad getMaster] getName] $cell]
      replace_cell [get_cells [$pad getName]] [lindex [get_lib_cells */$cell] 0]
    }

    # Trim one pad at a time while the end is off
    lassign [chain_arrivals $end] ss_after ff_after
    for {set trim 1} {$trim <= 2 * [llength $pads]} {incr trim} {
      set miss [bound_miss $bounds [expr {$ss_after - $ss_before}] [expr {$ff_after - $ff_before}]]
      if {$miss < 0.05} {
        break
      }
      set best ""
      foreach pad $pads {
        set now [lindex [dict get $choice [$pad getName]] 1]
        foreach cell [concat [lmap {cell ss ff} $pad_choices {set cell}] [lindex [dict get $choice [$pad getName]] 0]] {
          if {$cell eq $now} {
            continue
          }
          replace_cell [get_cells [$pad getName]] [lindex [get_lib_cells */$cell] 0]
          lassign [chain_arrivals $end] ss ff
          set score [bound_miss $bounds [expr {$ss - $ss_before}] [expr {$ff - $ff_before}]]
          if {$best eq "" || $score < [lindex $best 2]} {
            set best [list $pad $cell $score $ss $ff]
          }
          replace_cell [get_cells [$pad getName]] [lindex [get_lib_cells */$now] 0]
        }
      }
      lassign $best pad cell score ss ff
      if {$score >= $miss} {
        break
      }
      replace_cell [get_cells [$pad getName]] [lindex [get_lib_cells */$cell] 0]
      dict set choice [$pad getName] [list [lindex [dict get $choice [$pad getName]] 0] $cell]
      set ss_after $ss
      set ff_after $ff
    }

    # Keep the chain as released if it cannot be matched
    set miss [bound_miss $bounds [expr {$ss_after - $ss_before}] [expr {$ff_after - $ff_before}]]
    if {$miss >= 0.05} {
      dict for {name cells} $choice {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $cells 0]] 0]
      }
      puts [format "POWER chain %s keeps its %d pads: lighter ones missed their bounds %s by %.2f ps" $end_name [llength $pads] $bounds $miss]
      incr kept [llength $pads]
      continue
    }
    set cells [lmap {name pair} $choice {lindex $pair 1}]
    dict for {name pair} $choice {
      if {[lindex $pair 0] ne [lindex $pair 1]} {
        puts $cells_channel "$name\t[join $pair \t]"
      }
    }
    puts $channel [format "%s\t%d\t%d\t%.2f\t%.2f\t%s" $end_name [llength $pads] [llength $registers] \
      [expr {$ss_after - $ss_before}] [expr {$ff_after - $ff_before}] [join $cells ,]]
    puts [format "POWER chain %s: %d pads lighter, end moved %+.2f ps SS, %+.2f ps FF" $end_name [llength $pads] \
      [expr {$ss_after - $ss_before}] [expr {$ff_after - $ff_before}]]
    incr swapped [llength $pads]
  }
  close $channel
  close $cells_channel
  puts "POWER $swapped chain pads swapped for lighter buffers, $kept kept"
}
