# Routed port timing against the top's view

source flow/roach_tsc/views_read.tcl
set out $::env(VIEW_COMPARE_OUT)
file mkdir [file dirname $out]

# Ports of each interface
set input_ports {sample_data[0] sample_data[191] obs_data[0] obs_valid ahb_haddr[0] ahb_hwdata[31]}
set output_ports {dac_data[0] dac_data[191] ahb_hrdata[0] ahb_hrdata[31] ahb_hreadyout}

# Measure an input's setup or hold margin as the timing model does
# The margin counts from the clock edge at the clock port: the data delay
# from the port, less the capture register's clock delay, plus its setup
# time (for hold the other way round). The worst endpoint sets it.
proc input_margin {port side} {
  set worst ""
  foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
    if {![$end is_check]} {
      continue
    }
    set points [get_property $end points]
    set data [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
    set capture [$end target_clk_delay]
    if {$side eq "max"} {
      set margin [expr {$data - $capture + [$end margin]}]
    } else {
      set margin [expr {$capture - $data + [$end margin]}]
    }
    if {$worst eq "" || $margin > [lindex $worst 0]} {
      set worst [list $margin [get_name [$end target_clk]]]
    }
  }
  return $worst
}

# Measure an output's latest arrival after the launching clock edge
proc output_delay {port} {
  set worst ""
  foreach end [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 2] {
    set arrival [$end data_arrival_time]
    if {$worst eq "" || $arrival > [lindex $worst 0]} {
      set worst [list $arrival [get_name [$end target_clk]]]
    }
  }
  return $worst
}

proc measure_all {} {
  global input_ports output_ports
  set figures {}
  foreach port $input_ports {
    dict set figures $port setup [input_margin $port max]
    dict set figures $port hold [input_margin $port min]
  }
  foreach port $output_ports {
    dict set figures $port clock_to_output [output_delay $port]
  }
  dict for {port arcs} $figures {
    dict for {arc figure} $arcs {
      if {$figure eq ""} {
        puts "COMPARE FAIL: no timed path for $port $arc"
        exit 1
      }
    }
  }
  return $figures
}

# Quiet the warning on paths between the unrelated clocks
suppress_message STA 1010

# Measure with the SDC's derates, then without them
# write_timing_model sets the derates aside, so the view is judged against
# the second set. The first shows what integration's own OCV must cover.
puts "COMPARE measuring [llength $input_ports] inputs and [llength $output_ports] outputs at $corner"
set derated [measure_all]
unset_timing_derate
set nominal [measure_all]

# Write the figures in ps
set table [open $out w]
puts $table "port\tarc\tclock\tload_ff\trouted_ps\trouted_ocv_ps"
foreach port [concat $input_ports $output_ports] {
  set load [expr {[lsearch -exact $output_ports $port] >= 0 ? [sta::port_ext_pin_cap [get_ports $port] max] * 1e15 : 0}]
  dict for {arc figure} [dict get $nominal $port] {
    lassign $figure value clock
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $port $arc $clock $load \
      [expr {$value * 1e12}] [expr {[lindex [dict get $derated $port $arc] 0] * 1e12}]]
  }
}
close $table
puts "COMPARE routed figures at $corner written to $out"
