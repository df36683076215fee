# Clock arrival at every register of the flat layout

source tests/layout/flat_read.tcl
source tests/layout/flat_link.tcl
set out $::env(LAYOUT_OUT)
file mkdir $out
if {!$::clock_tree_built} {
  puts "CLOCK FAIL: clock arrival needs propagated clocks"
  exit 1
}

proc is_flop {inst} {
  set cell [get_property $inst liberty_cell]
  return [expr {$cell ne "" && [regexp {^S?DFF|^SDF} [get_name $cell]]}]
}

proc owner {name} {
  global tile_names
  set slash [string first / $name]
  if {$slash > 0 && [dict exists $tile_names [string range $name 0 [expr {$slash - 1}]]]} {
    return [string range $name 0 [expr {$slash - 1}]]
  }
  return top
}

# Name the tile instances
set tile_names [dict create]
foreach tile $tiles {
  dict set tile_names [get_full_name $tile] 1
}

# Measure each flop's clock arrival
# The figure is the rising edge midway between the early and late arrival,
# so the derates of the constraints do not widen the skew.
puts "CLOCK measuring arrivals at $corner"
set table [open $out/clock_$corner.tsv w]
puts $table "pin\tclock\towner\tearly_ps\tlate_ps\tunderated_early_ps\tunderated_late_ps\tport"
set arrivals [dict create]
set measured {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_flop [get_cells -of_objects $pin]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      puts "CLOCK FAIL: no arrival at [get_full_name $pin]"
      exit 1
    }
    dict set arrivals [get_full_name $pin] [list $clock_name $early $late]
    lappend measured $pin
  }
}
puts "CLOCK [dict size $arrivals] flop clock pins"

# Measure them again without the OCV derates
# The insertion budget is judged on the arrival that the tree delivers, and
# the derates stay in force for the skew and port register figures above.
unset_timing_derate
set underated [dict create]
foreach pin $measured {
  dict set underated [get_full_name $pin] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts "CLOCK measured [dict size $underated] arrivals without derates"

# Find the port registers of the top
# Scan, mode, reset and clock ports are left out: the scan ports are timed
# in shift only, the mode ports are static and dac_rst_n is asynchronous. A
# register counts only on the clock of its port, so the synchronizers behind
# the AHB ports, which run on dac_clk, stay out.
set port_registers [dict create]
proc mark {pin clock_name} {
  global port_registers arrivals
  if {[dict exists $arrivals $pin]} {
    if {[lindex [dict get $arrivals $pin] 0] eq $clock_name} {
      dict set port_registers $pin 1
    }
  } elseif {[is_flop [get_cells -of_objects [get_pins $pin]]]} {
    # Keep a flop that no clock reaches, so that it counts as missing
    dict set port_registers $pin 1
  }
}
proc mark_inputs {from clock_name} {
  foreach end [get_fanout -from $from -endpoints_only -flat] {
    if {[string match */D [get_full_name $end]]} {
      mark [get_full_name [get_cells -of_objects $end]]/CLK $clock_name
    }
  }
}
proc mark_outputs {to clock_name} {
  foreach start [get_fanin -to $to -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $start]]} {
      mark [get_full_name $start] $clock_name
    }
  }
}
mark_inputs [get_ports {sample_data[*] sample_valid obs_data[*] obs_valid}] dac_clk
mark_outputs [get_ports {dac_data[*]}] dac_clk
mark_inputs [get_ports {ahb_h*}] fab_clk
mark_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}] fab_clk
puts "CLOCK [dict size $port_registers] port registers of the top"

# Find the port registers of each tile
# Its reset, scan and mode pins are left out for the same reasons.
foreach tile $tiles {
  set name [get_full_name $tile]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $tile] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if {[regexp {^(sample_in|cfg_|run)} $port]} {
      lappend inputs $pin
    } elseif {[regexp {^sample_out} $port]} {
      lappend outputs $pin
    }
  }
  mark_inputs $inputs dac_clk
  mark_outputs $outputs dac_clk
}
puts "CLOCK [dict size $port_registers] port registers of both levels"

# Write the table
dict for {pin entry} $arrivals {
  lassign $entry clock_name early late
  lassign [dict get $underated $pin] underated_early underated_late
  puts $table [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d" $pin $clock_name [owner $pin] $early $late \
    $underated_early $underated_late [dict exists $port_registers $pin]]
}
close $table
set missing 0
dict for {pin unused} $port_registers {
  if {![dict exists $arrivals $pin]} {
    incr missing
  }
}
puts "CLOCK wrote $out/clock_$corner.tsv, $missing port registers without an arrival"
set session [open $out/clock_$corner.info w]
puts $session "parasitics_missing\t$parasitics_missing"
puts $session "port_registers_missing\t$missing"
close $session
puts "CLOCK done in [expr {[clock seconds] - $session_start}] s"
