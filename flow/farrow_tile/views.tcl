# Farrow tile constraints and netlists for integration

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
set_thread_count [env_or VIEW_THREADS 4]
set start [clock seconds]
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
file mkdir $views

# Load every corner
# The port budgets' reference register is then the one nearest the mean
# clock arrival at all three, so one file serves every corner.
read_db $build/6_final.odb
read_corners {SS TT FF}

# Read the parasitics before the constraints
# The port budgets' reference register is chosen as the SDC is read.
foreach corner {SS TT FF} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1

# Read the SDC with test mode left free
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so in shift the SDC would find no register to measure the
# mean arrival on. Sign-off counts the gated registers, and so does this.
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  if {[get_full_name $objects] eq "test_mode"} {
    set ::test_mode_case $value
  } else {
    sdc_set_case_analysis $value $objects
  }
}
read_sdc constraints/farrow_tile.$mode.sdc
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis

# Report the reference register's distance from the mean at every corner
lassign [::clock_arrival::measure dac_clk] name pins means
foreach key [array names ::clock_arrival::chosen dac_clk,*] {
  set pin $::clock_arrival::chosen($key)
  set offsets {}
  dict for {corner mean} $means {
    lappend offsets [format "%s %+.1f" $corner [expr {([dict get $pins $pin $corner] - $mean) * 1e12}]]
  }
  puts "TIMING dac_clk budgets against [get_full_name $pin], from the mean: [join $offsets {, }] ps"
}

# Write the constraints with test mode held
# The reference register is named, so the file needs neither the
# parasitics nor the sign-off helpers that chose it.
if {[info exists ::test_mode_case]} {
  set_case_analysis $::test_mode_case [get_ports test_mode]
}
write_sdc -no_timestamp $views/farrow_tile.$mode.sdc
puts "STAGE constraints written to $views/farrow_tile.$mode.sdc"

# Write the netlists once
# The LVS netlist keeps fillers, taps and decaps with every cell's supply
# pins. The other leaves out every master without a signal pin, for
# simulation and STA.
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $views/farrow_tile.lvs.v
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $views/farrow_tile.v
  puts "STAGE netlists written to $views/farrow_tile.lvs.v and $views/farrow_tile.v"
  puts "VIEWS left out of $views/farrow_tile.v: [join [lsort $physical] {, }]"
}
stage_done views_$mode $start
