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
