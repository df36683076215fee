# Roach-TSC top synthesis

yosys -import
source flow/common/platform.tcl

set design roach_tsc
# Build folder, which the early check of continuous integration moves
if {[info exists ::env(TOP_BUILD_DIR)]} {
  set build $::env(TOP_BUILD_DIR)
} else {
  set build build/roach_tsc
}
set rtl_files $::env(TOP_RTL)
set tile_views $::env(TILE_VIEWS)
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

# Read cells, the tile and the SRAM as black boxes
foreach lib $lvt_libs {
  read_liberty -lib $lib
}
read_liberty -lib $tile_views/farrow_tile_SS.lib
read_liberty -lib $platform_dir/lib/NLDM/fakeram_256x64.lib

# Read the RTL
read_slang -D SYNTHESIS --top $design {*}$rtl_files
hierarchy -check -top $design

# Elaborate and flatten
synth -top $design -flatten -run :fine

# Map the coarse cells without the platform's adder map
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
write_verilog -noexpr -nohex -nodec $build/1_synth.v

# Count the top's own cells, without the tiles and SRAMs
set channel [open $build/reports/synth_stat.txt]
set stat [read $channel]
close $channel
regexp {(\d+)\s+\S+\s+cells\n} $stat -> all_cells
regexp {Chip area for module '\\roach_tsc': ([0-9.]+)} $stat -> cell_area
set macros 0
set flops 0
set gates 0
foreach line [split $stat \n] {
  if {[regexp {^\s*(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
    if {$cell in {farrow_tile fakeram_256x64}} {
      incr macros $count
    } elseif {[string match DFF* $cell]} {
      incr flops $count
    } elseif {[string match ICG* $cell]} {
      incr gates $count
    }
  }
}
puts [format "SYNTH cells %d of its own (%d flops, %d clock gates), %.0f um2, macros %d" \
  [expr {$all_cells - $macros}] $flops $gates $cell_area $macros]
