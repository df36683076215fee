# Roach-TSC routed top for timing views

source flow/common/openroad.tcl
set_thread_count [env_or VIEW_THREADS 4]
set build [env_or TOP_BUILD_DIR build/roach_tsc]
set tile_views [env_or TILE_VIEWS build/farrow_tile]
set corner $::env(VIEW_CORNER)

# Load one corner only
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output, which hides hold misses at integration.
read_db $build/6_final.odb
read_corners [list $corner]
read_liberty $tile_views/farrow_tile_$corner.lib
# The SRAM has only a typical view, which stands in at every corner.
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# Read the parasitics before the constraints
# The port budgets' reference register is chosen as the SDC is read.
read_spef $build/6_final.spef
set ::clock_tree_built 1

# Leave the port drivers out of the view
# write_timing_model would add the driving cell's delay into every arc.
set ::timing_model_view 1
read_sdc constraints/roach_tsc.func.sdc
puts "VIEWS read $build/6_final.odb at $corner with its SPEF and the functional SDC, without port drivers"
