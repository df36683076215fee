# Roach-TSC top power grid check

source flow/roach_tsc/setup.tcl
read_db $build/4_pdn.odb

# Check that every shape and supply pin of the net reaches the grid
set net $::env(TOP_SUPPLY)
check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
puts "PDN $net connected"
