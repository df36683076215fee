# Farrow tile placement

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
source flow/farrow_tile/banks.tcl
source flow/farrow_tile/stitch.tcl
source flow/common/fanout_trees.tcl
set start [clock seconds]
set reports $build/reports
file mkdir $reports

read_db $build/4_pdn.odb
read_corners {SS FF}
read_sdc $func_sdc
apply_dont_use
set_layer_parasitics
set block [ord::get_db_block]

# Lift the scan inputs off their tie
# A net that joins every flop would pull them together in global placement.
set scan_tie [$block findInst scan_tie_low_cell]
set scan_tie_net [$block findNet scan_tie_low]
foreach iterm [$scan_tie_net getITerms] {
  $iterm disconnect
}
odb::dbInst_destroy $scan_tie
odb::dbNet_destroy $scan_tie_net

# Remove the synthesis buffers
# Synthesis drives the reset and scan enable through chains of small
# buffers, which placement cannot improve. The trees are built again by
# location after global placement.
remove_buffers

# Place the pipeline banks in their slices
place_banks $build/slices.tsv

# Place the rest around them
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
stage_done global_placement $start

# Stitch the scan chain by location
stitch_scan_chain

# Drive the reset, scan enable and other broadcast inputs through trees
# Timing-driven global placement leaves its own buffers on these nets, in
# chains of up to ten, so they are removed before the trees are built.
remove_buffers
build_fanout_trees $tree_min_fanout $tree_leaf_size $tree_branch_size $tree_leaf_cell $tree_branch_cell $tree_min_fanout 1000000

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
stage_done repair_design $start

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
stage_done repair_timing $start

# Connect the supplies of the cells that repair added
global_connect

write_db $build/5_place.odb
write_def $build/5_place.def

# Report
estimate_parasitics -placement
source flow/farrow_tile/report.tcl
stage_done place $start
