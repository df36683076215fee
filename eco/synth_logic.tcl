# Lane hold patch logic synthesis

yosys -import
source flow/common/platform.tcl

set build $::env(ECO_BUILD_DIR)
set period_ps 889
file mkdir $build/lib $build/reports

# Unpack the slow LVT views for ABC
set lvt_libs {}
foreach lib [liberty_files SS LVT] {
  set plain $build/lib/[file tail [string map {.gz {}} $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gunzip -c $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend lvt_libs $plain
}
set lib_args {}
foreach lib $lvt_libs {
  lappend lib_args -liberty $lib
  read_liberty -lib $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Map the patch as the top is mapped
read_slang --top lane_hold_logic eco/lane_hold_logic.sv
synth -top lane_hold_logic -flatten -run :fine
synth -top lane_hold_logic -run fine: -noabc
opt -purge
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -D $period_ps -constr $constraints {*}$lib_args {*}$dont_use_args
splitnets -ports
opt_clean -purge
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
check -assert -mapped

# Report and write
tee -o $build/reports/logic_stat.txt stat {*}$lib_args
write_verilog -noexpr -nohex -nodec $build/lane_hold_logic.v
write_json $build/lane_hold_logic.json
