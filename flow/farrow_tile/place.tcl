# Farrow tile placement

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
source flow/farrow_tile/banks.tcl
source flow/farrow_tile/stitch.tcl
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

# Place the pipeline banks in their slices
place_banks $build/slices.tsv

# Place the rest around them
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
stage_done global_placement $start

# Stitch the scan chain by location
stitch_scan_chain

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
