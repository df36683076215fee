# Roach-TSC top power recovery, release 1.1's worst slacks as floors
# One session per mode and corner, as sign-off times them: the port budgets
# follow each corner's own mean clock arrival, which a session with several
# corners loaded would not give. The sizing and the repair hold setup at SS
# and hold at FF in function mode; these sessions hold the worst setup slack
# of the other corners and of shift mode at release 1.1's less 1 ps (run
# power-top-3 fell up to 9.5 ps below it there, through hold buffers that
# the sizing had stepped to HB1xp67 and a long scan input net that its
# route stage had routed again).
#
# Settings (environment):
#   POWER_FLOORS_MODE, POWER_FLOORS_CORNER   the mode (func or shift) and corner
#   POWER_FLOORS_SETUP                       the setup floor in ps
#   POWER_FLOORS_IN, POWER_FLOORS_OUT        databases read and written
#   POWER_FLOORS_TABLE                       the cells changed so far, read and rewritten
#   POWER_FLOORS_LIBERTY                     the sequential views of eco/power_icg_liberty.py
#   POWER_FLOORS_LAST                        set in the last session, which writes the DEF and netlist

source flow/common/openroad.tcl
source eco/power_sizing.tcl
source eco/power_repair.tcl
set_thread_count $::env(TOP_THREADS)
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)
set mode $::env(POWER_FLOORS_MODE)
set corner $::env(POWER_FLOORS_CORNER)
set setup_floor $::env(POWER_FLOORS_SETUP)
set table $::env(POWER_FLOORS_TABLE)
set hold_floor 15.0

# The sequential views come from eco/power_icg_liberty.py, without the
# condition on the clock gates' delay arc that shift mode's case analysis
# trips over (POWER_FLOORS_LIBERTY).
read_db $::env(POWER_FLOORS_IN)
define_corners $corner
foreach lib [concat [corner_liberty_files $corner] [liberty_files $corner RVT] \
               [list $::env(TILE_VIEWS)/farrow_tile_$corner.lib $platform_dir/lib/NLDM/fakeram_256x64.lib]] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(POWER_FLOORS_LIBERTY)/[file tail $lib]
  }
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $eco_build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/roach_tsc.$mode.sdc
set block [ord::get_db_block]

# Cells that may step faster
# Data logic only: the clock network, the registers, the physical cells and
# the lane hold gate's pads keep their cells (the clock arrivals and the
# pads are frozen), while the logic at the ports and the tiles' pins may
# step, since a faster cell there moves a path back towards its release
# timing.
set frozen [dict create]
dict for {name reason} [frozen_cells $block {dac_rst_n ahb_hresetn scan_en test_mode} {clock_pad_lane_hold* lane_hold_hold_*}] {
  if {$reason ni {port block}} {
    dict set frozen $name $reason
  }
}

# The cells that earlier sessions stepped, as instance, cell before, cell after
set stepped [dict create]
if {[file exists $table]} {
  set channel [open $table]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name before after session
    dict set stepped $name [list $before $after $session]
  }
  close $channel
}

proc set_master {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# Hold floors come from the database before any floor session, so the
# earlier sessions' swaps are taken back while they are measured: each
# endpoint keeps that hold slack, or 15 ps where it had more.
dict for {name entry} $stepped {
  set_master $name [lindex $entry 0]
}
set hold_floors [endpoint_floors hold $hold_floor $corner]
dict for {name entry} $stepped {
  set_master $name [lindex $entry 1]
}

set session $mode/$corner
puts [format "FLOORS %s start: worst setup %.2f ps against a floor of %.2f ps, worst hold %.2f ps" $session \
  [worst_path_slack max $corner] $setup_floor [worst_path_slack min $corner]]
for {set round 1} {$round <= 10} {incr round} {
  set short [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $setup_floor]
  set changed 0
  foreach path_end $short {
    foreach name [path_cells $path_end 0] {
      if {[dict exists $frozen $name]} {
        continue
      }
      set step [step_faster $block $name]
      if {$step eq ""} {
        continue
      }
      lassign $step master twin
      set before [expr {[dict exists $stepped $name] ? [lindex [dict get $stepped $name] 0] : $master}]
      dict set stepped $name [list $before $twin $session]
      incr changed
    }
  }

  # Take back the swaps that cost a hold path its floor
  set undone 0
  foreach path_end [endpoint_misses hold $hold_floors $hold_floor $corner] {
    foreach name [path_cells $path_end 1] {
      if {[dict exists $stepped $name]} {
        set_master $name [lindex [dict get $stepped $name] 0]
        dict unset stepped $name
        incr undone
      }
    }
  }
  puts [format "FLOORS %s round %d: %d paths under %.2f ps, %d cells one threshold voltage faster, %d taken back, worst setup %.2f ps, hold %.2f ps" \
    $session $round [llength $short] $setup_floor $changed $undone [worst_path_slack max $corner] [worst_path_slack min $corner]]
  if {!$changed || $undone} {
    break
  }
}
set worst [worst_path_slack max $corner]
puts [format "FLOORS %s end: worst setup %.2f ps (%s), worst hold %.2f ps, %d cells stepped in all sessions so far" $session \
  $worst [expr {$worst >= $setup_floor ? "met" : "under the floor"}] [worst_path_slack min $corner] [dict size $stepped]]
report_checks -path_delay max -scenes $corner -digits 1 > $eco_build/reports/6_floors_[string map {/ _} $session].rpt

set channel [open $table w]
puts $channel "instance\tbefore\tafter\tsession"
dict for {name entry} $stepped {
  puts $channel "$name\t[join $entry \t]"
}
close $channel
write_db $::env(POWER_FLOORS_OUT)
if {[env_or POWER_FLOORS_LAST 0]} {
  write_def $eco_build/6_final.def
  write_verilog $eco_build/6_final.v
}
stage_done floors_[string map {/ _} $session] $start
