# Roach-TSC top power recovery, the recovered tile's abstract in the database

# A master that the tiles use cannot be changed in a database, and the
# recovered tile's abstract differs from release 1.0's in the extent of
# every obstruction. This session reads the top from the route stage's DEF
# (eco/power_top_route.tcl, which routed the top against the difference)
# against the LEFs of the recovery, the recovered tile's among them, and
# writes the database that the repair, the views and sign-off read.

source flow/roach_tsc/setup.tcl
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $tile_views/farrow_tile.lef
read_lef $sram_lef
read_def $eco_build/6_filled.def
write_db $eco_build/6_relinked.odb
stage_done relink $start
