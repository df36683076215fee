# Release script on a recovered database

# Add RVT and point the tile's build folder at the recovered tile
# The release's scripts set the platform's threshold voltages and the
# tile's build folder as they start, so these traces change both as they
# are set, and the scripts run unchanged. The top's scripts take their
# build folder from TOP_BUILD_DIR already.
trace add variable ::vt_flavors write {apply {{name element operation} {
  if {"RVT" ni $::vt_flavors} {
    lappend ::vt_flavors RVT
  }
}}}
if {[info exists ::env(RECOVERED_TILE_BUILD)]} {
  trace add variable ::build write {apply {{name element operation} {
    if {$::build eq "build/farrow_tile"} {
      set ::build $::env(RECOVERED_TILE_BUILD)
    }
  }}}
}
source $::env(RELEASE_SCRIPT)
