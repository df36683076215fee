# Roach-TSC clock tree and routing settings

# Clock trees
# The trunk and H-tree use one strong buffer throughout, so that every
# branch has the same mix of cells and wire from SS to FF.
# Scripted buffers stand about 150 um apart on M6 and M7, which is faster
# than closer buffers on M5.
set clock_tree_cell BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_estimate_layer M6
set clock_routing_layers M5-M7
set channel_width 11.988
set trunk_spacing 150.0
set clock_cluster_size 20
set clock_cluster_diameter 40
set pad_step 26.0
set gate_pad_cell BUFx4_ASAP7_75t_L
set gate_pad_step 28.0
set pad_rounds 9
set coarse_pad_rounds 4
set fine_pad_cell BUFx2_ASAP7_75t_L
# A small pad adds about this much at SS (20.6 ps measured in run
# exp-clock3); a group gets one when it lacks fine_pad_threshold of it, and
# groups over trim_threshold past their target are trimmed by SLVT swaps
set fine_pad_step 20.0
set fine_pad_threshold 0.3
set trim_threshold 4.0
set trim_rounds 3
set gate_split_size 24
set gate_split_diameter 60.0

# Clock each SRAM ahead of its registers
# The SRAM's inputs need 50 ps of hold, and its read path has time to
# spare, so its clock pin is matched 70 ps before the registers.
set sram_clock_lead 70.0
# Match the top's register groups this long after the tiles' registers at
# SS (cts.tcl): routing takes about as much more from the top's clock paths
# than from the tiles' (run make-signoff-2).
set top_register_lag 26.0
# The groups of the top's port registers are matched this much later still
# (cts.tcl, from run exp-clock2)
set port_register_lag 7.0
set cts_hold_margin 10
# Hold uncertainty across the tiles' boundary in the hold repairs, in place
# of the SDC's 8 ps: flat timing of run make-signoff-2, on sign-off's
# parasitics of both levels, read the path from cfg_data[0] into lane[0]'s
# coefficient shadow register 12 ps worse at FF than this flow's timing
# with the tile's view (-7.8 against +4.4 ps).
set tile_hold_uncertainty 18
# Shift-mode hold repair: scan paths have 2,000 ps of setup budget, so they
# take a wider margin than the functional paths. In run top-route-4 hold on
# the routed top lost up to 12 ps against the placement estimates.
set shift_hold_margin 15
# Margins of the repair on global routes, in percent of the limits
set grt_slew_margin 25
set grt_cap_margin 10

# Routing
set route_layer_adjustment 0.25
set route_threads [env_or TOP_ROUTE_THREADS $::env(TOP_THREADS)]
