# Farrow tile abstract views

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
set start [clock seconds]
set corner [env_or TILE_CORNER SS]

# Load one corner only
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold misses at the top.
read_db $build/5_place.odb
read_corners $corner

# Leave the port drivers out of the view
# write_timing_model would add the driving cell's delay into every arc.
set ::timing_model_view 1
read_sdc $func_sdc
set_layer_parasitics
estimate_parasitics -placement

write_timing_model -library_name farrow_tile_$corner -cell_name farrow_tile $build/farrow_tile_$corner.lib
puts "STAGE timing model written to $build/farrow_tile_$corner.lib"

# Write the physical abstract once
# Every layer that the tile uses is blocked whole, since its routing is not
# done yet.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/farrow_tile.lef
  puts "STAGE abstract written to $build/farrow_tile.lef"
}
stage_done abstract_$corner $start
