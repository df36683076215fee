# Flat design link, parasitics and constraints

# Link the top with the tile's netlist in every instance
link_design roach_tsc
set tiles [get_cells * -filter "ref_name == farrow_tile"]
puts "FLAT linked roach_tsc, [sta::network_leaf_instance_count] cells, [llength $tiles] tiles"
if {[llength $tiles] != 16} {
  puts "FLAT FAIL: expected 16 instances of farrow_tile, found [llength $tiles]"
  exit 1
}

# Find cells that the views lack
# The linker turns an unknown cell into an empty box without arcs, which
# would hide its paths, so every leaf must have a Liberty cell.
set boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne ""} {
    continue
  }
  lappend boxes [get_full_name $inst]
}
if {[llength $boxes]} {
  puts "FLAT FAIL: [llength $boxes] cells have no Liberty view, first [lrange $boxes 0 4]"
  exit 1
}

# Read the parasitics of the top and of each tile instance
puts "FLAT reading $top_spef and $tile_spef for each tile"
# Quiet the per-node warnings, because the annotation report below counts
# every net that they touch.
suppress_msg 1652
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# Check that every driven net is annotated
# A driver listed alone has no load and needs no parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name] || $section eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {$net ne ""} {
    set loads [llength [lsearch -all -inline -not -exact [lmap item [get_pins -quiet -of_objects $net] {get_full_name $item}] $name]]
  }
  if {$section eq "partially unannotated" || $loads > 0} {
    lappend missing $name
  }
}
set parasitics_missing [llength $missing]
puts "FLAT parasitics missing or partial on $parasitics_missing driven nets"
if {[llength $missing]} {
  puts "FLAT first nets without full parasitics: [lrange $missing 0 9]"
}

# Read the committed constraints with the clocks propagated
# The flag makes the mean arrival in the constraints propagate every clock
# before it measures, as after clock tree synthesis.
if {[info exists ::env(LAYOUT_CLOCKS)] && $::env(LAYOUT_CLOCKS) eq "ideal"} {
  puts "FLAT clocks stay ideal, for placed databases without a tree"
  set ::clock_tree_built 0
} else {
  set ::clock_tree_built 1
}
puts "FLAT reading $sdc"
read_sdc $sdc

# Time the gated registers in shift
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, and the shift constraints hold test_mode at 1, so every gated
# register would be untimed: the first flat run of make signoff passed shift
# hold where sign-off failed it at the first flop of chain 17. Test mode is
# left free here, so that the gates pass the clock, and scan_en alone
# selects the shift paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  puts "FLAT test_mode left free, so that gated registers are timed in shift"
}
