# Farrow tile settings

set design farrow_tile
set build build/farrow_tile
set func_sdc constraints/farrow_tile.func.sdc

# Floorplan
set target_utilization 0.58
set aspect_ratio 2.0
set core_margin 0.54
set tap_distance 25

# Pins
set pin_corner_keepout 1.0
set pin_strap_keepout 0.3

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.4

# Placement
set place_density 0.70
set setup_margin 0
set hold_margin 0
set bank_flop_fill 0.5

# Broadcast input trees
set tree_min_fanout 32
set tree_leaf_size 16
set tree_branch_size 8
set tree_leaf_cell BUFx4_ASAP7_75t_L
set tree_branch_cell BUFx8_ASAP7_75t_L

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set cts_hold_margin 10

# Routing
set route_layer_adjustment 0.25
set route_threads 8
