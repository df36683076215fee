# Flat design libraries and netlists

source flow/common/platform.tcl
suppress_msg 1212

proc need_file {path} {
  if {![file readable $path]} {
    puts "FLAT FAIL: missing input $path"
    exit 1
  }
  return $path
}

set mode $::env(LAYOUT_MODE)
set corner $::env(LAYOUT_CORNER)
set top_dir $::env(LAYOUT_TOP)
set tile_dir $::env(LAYOUT_TILE)
set top_netlist [need_file $top_dir/layout/final.v]
set tile_netlist [need_file $tile_dir/layout/final.v]
set top_spef [need_file $top_dir/parasitics/$corner.spef]
set tile_spef [need_file $tile_dir/parasitics/$corner.spef]
set sdc [need_file constraints/roach_tsc.$mode.sdc]
set session_start [clock seconds]

# Read the corner's cell and SRAM views
# RVT is read as well, for the layouts of the power recovery.
puts "FLAT reading the $corner views"
foreach lib [concat [corner_liberty_files $corner] [liberty_files $corner RVT]] {
  read_liberty $lib
}
read_liberty [need_file $lib_dir/fakeram_256x64.lib]

# Read both netlists
puts "FLAT reading $top_netlist and $tile_netlist"
read_verilog $top_netlist
read_verilog $tile_netlist
