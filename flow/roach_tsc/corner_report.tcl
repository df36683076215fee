# Roach-TSC top: the final database's timing, one corner and one mode a
# session
#
# Sign-off reads one corner at a time, and the port budgets' reference
# register is the one nearest the mean clock arrival at the corners loaded.
# The flow's stage sessions load SS and FF together, which at FF put the
# reference 4.5 ps from sign-off's in run make-signoff-8. This session loads
# the corner named in TOP_CORNER alone, reads the final parasitics before
# the SDC of TOP_MODE, as sign-off does, and prints the worst slacks. It
# reads the finished database and writes nothing into it.

source flow/common/openroad.tcl
set_thread_count [env_or TOP_THREADS 4]
set build [env_or TOP_BUILD_DIR build/roach_tsc]
set tile_views $::env(TILE_VIEWS)
set corner $::env(TOP_CORNER)
set mode $::env(TOP_MODE)

read_corners $corner
read_liberty $tile_views/farrow_tile_$corner.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
# Leave test mode free in shift
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so in shift the gated registers would go untimed. Sign-off
# times them, and so does this session.
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  if {$::mode ne "shift" || [get_full_name $objects] ne "test_mode"} {
    sdc_set_case_analysis $value $objects
  }
}
read_sdc constraints/roach_tsc.$mode.sdc
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis

set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts [format "TIMING %s %s setup WNS %.2f TNS %.2f hold WNS %.2f TNS %.2f ps (one corner a session)" \
  $mode $corner {*}$figures]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1] {
    puts [format "TIMING   %s %.2f ps %s to %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
