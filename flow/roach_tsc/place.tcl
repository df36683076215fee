# Roach-TSC top placement

source flow/roach_tsc/setup.tcl
source flow/common/fanout_trees.tcl
source flow/roach_tsc/stitch.tcl
read_db $build/4_pdn.odb
read_sdc constraints/roach_tsc.func.sdc

# Wire estimates
# Top nets longer than a few cells run on M4 to M7, and the clock on M5.
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer M5
set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer}

# Keep repair to LVT cells without scan twins or clock gates
apply_dont_use
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Remove the synthesis buffers
# Their trees were grouped without locations, so placement and repair build
# them again.
remove_buffers

# Give each tile its own copy of the tile reset register
# One register that reaches all sixteen rst_n pins misses setup by the wire
# across the array, so each tile gets a copy of the register and of the
# inverter behind its QN, and placement puts the copy beside the tile.
set block [ord::get_db_block]
set db [ord::get_db]
set tile_resets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "farrow_tile"} {
    lappend tile_resets [$inst findITerm rst_n]
  }
}
set reset_net [[lindex $tile_resets 0] getNet]
set reset_inverter NULL
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set reset_inverter [$iterm getInst]
  }
}
set reset_register NULL
foreach iterm [[[$reset_inverter findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set reset_register [$iterm getInst]
  }
}
if {$reset_register eq "NULL" || ![[$reset_register getMaster] isSequential] || ![string match INV* [[$reset_inverter getMaster] getName]]} {
  error "the tile reset is not driven by a register and an inverter"
}
foreach iterm [lrange $tile_resets 1 end] {
  set tile [[$iterm getInst] getName]
  regexp {lane\\?\[(\d+)\\?\]} $tile -> lane
  set copy [odb::dbInst_create $block [$reset_register getMaster] "tile_reset_copy_$lane"]
  foreach pin {CLK D SE} {
    [$copy findITerm $pin] connect [[$reset_register findITerm $pin] getNet]
  }
  set copy_output [odb::dbNet_create $block "tile_reset_copy_${lane}_qn"]
  [$copy findITerm QN] connect $copy_output
  [$copy findITerm SI] connect $copy_output
  set inverter [odb::dbInst_create $block [$reset_inverter getMaster] "tile_reset_inverter_$lane"]
  [$inverter findITerm A] connect $copy_output
  set copy_reset [odb::dbNet_create $block "tile_reset_$lane"]
  [$inverter findITerm Y] connect $copy_reset
  $iterm disconnect
  $iterm connect $copy_reset
}
global_connect
puts "CLONE tile reset register copied for [expr {[llength $tile_resets] - 1}] tiles"

# Place globally, driven by timing
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Legalize once with a long reach
# The global placer leaves a few hundred cells in the channel blockages,
# where the nearest rows lie across a tile, up to 110 um away.
set channel_reach {40 110}
detailed_placement -max_displacement $channel_reach

# Stitch the top's own scan chains by location
stitch_top_chains

# Soften the channel blockages
# The logic is placed, so from here on only buffers enter the channels:
# repeaters to the bottom row's inputs and the top row's outputs sit there.
# Soft blockages also let the taps in the channel rows pass the placement
# check.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Drive the high fanout nets through trees built by location
# repair_design buffers a net along its Steiner tree, which chains the
# buffers of a reset or select reaching across the die.
build_fanout_trees 48 16 8 BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L 8 200

# Repair slew, load and long wires
estimate_parasitics -placement
repair_design

# Repair setup, with SLVT where LVT falls short
unset_dont_use $slvt_cells
detailed_placement -max_displacement $channel_reach
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement -max_displacement $channel_reach
optimize_mirroring

check_placement -verbose

# Connect the supplies of the new buffers
global_connect

# Write the checkpoint
write_db $build/5_place.odb
write_def $build/5_place.def
