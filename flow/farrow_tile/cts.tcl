# Farrow tile clock tree

source flow/common/openroad.tcl
source flow/farrow_tile/settings.tcl
set start [clock seconds]
set reports $build/reports
file mkdir $reports

read_db $build/5_place.odb
read_corners {SS FF}
read_sdc $func_sdc
apply_dont_use
set_layer_parasitics

# Estimate clock wires on M5
# The platform's default clock estimate (51 ohm/um) is for thin layers, and
# the tree routes on M4 and M5.
set_wire_rc -clock -layer M5

# Build the tree
# One root buffer drives clusters of about twenty flops, so the tree has few
# levels under the 240 ps budget from the clock pin. The tree builder's dummy
# loads are left out: it stops on them (CTS-0118) with SLVT views loaded.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
stage_done clock_tree_synthesis $start

# Legalize the clock buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# Source the constraints again against the built tree
# The port budgets count from the register nearest the mean arrival, which
# exists only once the tree is built and is chosen as the SDC is read, so
# the parasitics are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc

# Repair slew and load, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
stage_done repair_timing $start

# Connect the supplies of the new cells
global_connect

write_db $build/6_cts.odb

# Report
estimate_parasitics -placement
set report_stage 6_cts
source flow/farrow_tile/report.tcl
report_clock_skew -scenes SS > $reports/6_cts_skew.rpt
report_clock_skew -scenes FF >> $reports/6_cts_skew.rpt
report_clock_latency -scenes SS >> $reports/6_cts_skew.rpt
stage_done cts $start
