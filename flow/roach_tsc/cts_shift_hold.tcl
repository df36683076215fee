# Roach-TSC top: hold repair in scan shift
# The clock tree stage repairs hold with the functional constraints only. In
# run top-route-4 this left the scan input ports unrepaired: sign-off's
# shift mode failed hold by 23.7 ps at SS from scan_in[17] to the first flop
# of chain 17, whose clock comes later than the port registers' mean. This
# session reads the shift constraints alone, with scan_en held at 1, and
# repairs hold on the shift paths with a margin of its own.

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
set start [clock seconds]

read_db $build/6_cts_func.odb
apply_placement_padding

# Estimate the parasitics before the port budgets are set
# The SDC picks the budgets' reference register as it is read, so it is
# read once to define the clocks, and again against the built tree once the
# wires are estimated. Run make-signoff-6 read it the other way round and
# chose a register 41 ps before the mean at FF. The clocks are propagated
# for the estimate, which leaves ideal clock nets without parasitics: a
# first try gave the dac_data registers no clock wire delay and hold -59 ps.
read_sdc constraints/roach_tsc.shift.sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer} -clock $clock_routing_layers
apply_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/roach_tsc.shift.sdc
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so with test_mode held every gated register would be untimed
# here, and the first flop of chain 17, behind memory[3]'s data gate, was
# left unrepaired in the first make signoff run. Test mode is left free in
# this session: the gates then pass the clock, and scan_en alone selects
# the shift paths.
unset_case_analysis [get_ports test_mode]
set_tile_hold_uncertainty $tile_hold_uncertainty

proc shift_hold_line {label} {
  foreach corner {SS FF} {
    puts [format "TIMING shift %s %s: worst hold %.1f ps" $label $corner \
      [worst_slack -corner $corner -min]]
  }
}
shift_hold_line before
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $shift_hold_margin -allow_setup_violations
puts "CELLS shift hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
shift_hold_line after
detailed_placement -max_displacement {40 110}
check_placement -verbose
global_connect
stage_done shift_hold $start

write_db $build/6_cts.odb
