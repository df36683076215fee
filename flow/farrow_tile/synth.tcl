# Farrow tile synthesis

yosys -import
source flow/common/platform.tcl

set design farrow_tile
set build build/farrow_tile
set rtl_files $::env(TILE_RTL)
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
set seq_lib [lindex $lvt_libs end]

set lib_args {}
foreach lib $lvt_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Read cells as black boxes, then the RTL
foreach lib $lvt_libs {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --top $design {*}$rtl_files
hierarchy -check -top $design

# Turn register arrays into flops and mark every register's output wire
# Flops are named after the wire they drive. Once the hierarchy is flat, a
# register's output shares its net with the input ports of the logic it feeds,
# and the marked wire keeps the register's own name for the net.
memory -nomap
memory_map
opt_clean
setattr -set register_output 1 {t:$*dff*} {%co:+[Q]} {w:*} {%i}

# Elaborate and flatten
synth -top $design -flatten -run :fine

# Map the coarse cells without ABC
# Adders are left to the Kogge-Stone carry network and ABC rather than to the
# platform's FAx1 and HAxp5 map, which closed timing only far short of the clock.
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after the register it holds
yosys rename -wire {t:$_*DFF*}

# Map the flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map the logic for delay
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -D $period_ps -constr $constraints {*}$lib_args {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
check -assert -mapped

# Report and write
tee -o $build/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Summarize
set stat [read [set channel [open $build/reports/synth_stat.txt]]]
close $channel
regexp {([0-9]+) +[0-9.E+]+ +cells} $stat -> cell_count
regexp {Chip area for module [^:]*: ([0-9.]+)} $stat -> chip_area
puts [format "SYNTH %d cells, %.1f um2" $cell_count $chip_area]
