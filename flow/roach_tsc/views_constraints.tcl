# Roach-TSC top constraints for integration

source flow/common/openroad.tcl
set_thread_count [env_or VIEW_THREADS 4]
set start [clock seconds]
set build [env_or TOP_BUILD_DIR build/roach_tsc]
set tile_views [env_or TILE_VIEWS build/farrow_tile]
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
file mkdir $views

# Load every corner
# The port budgets' reference register is then the one nearest the mean
# clock arrival at all three, so one file serves every corner.
read_db $build/6_final.odb
read_corners {SS TT FF}
foreach corner {SS TT FF} {
  read_liberty -corner $corner $tile_views/farrow_tile_$corner.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
}

# Read the parasitics before the constraints
# The port budgets' reference register is chosen as the SDC is read.
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1

# Read the SDC with test mode left free
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so in shift the SDC would measure the mean arrival without the
# gated registers. Sign-off counts them, and so does this.
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  if {[get_full_name $objects] eq "test_mode"} {
    set ::test_mode_case $value
  } else {
    sdc_set_case_analysis $value $objects
  }
}
read_sdc constraints/roach_tsc.$mode.sdc
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis

# Report each reference register's distance from the mean at every corner
foreach clock {dac_clk fab_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set pin $::clock_arrival::chosen($key)
    set offsets {}
    dict for {corner mean} $means {
      lappend offsets [format "%s %+.1f" $corner [expr {([dict get $pins $pin $corner] - $mean) * 1e12}]]
    }
    puts "TIMING $clock budgets against [get_full_name $pin], from the mean: [join $offsets {, }] ps"
  }
}

# Write the constraints with test mode held
# The reference registers are named, so the file needs neither the
# parasitics nor the sign-off helpers that chose them.
if {[info exists ::test_mode_case]} {
  set_case_analysis $::test_mode_case [get_ports test_mode]
}
write_sdc -no_timestamp $views/roach_tsc.$mode.sdc
puts "STAGE constraints written to $views/roach_tsc.$mode.sdc"
stage_done views_constraints_$mode $start
