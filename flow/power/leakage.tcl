# Leakage at SS 100 C

# Check the inputs
foreach name {FLOW_HOME LEAKAGE_NETLIST LEAKAGE_TOP LEAKAGE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LEAKAGE FAIL: $name is not set"
    exit 1
  }
}

# Read the SS libraries
# Some ASAP7 cells hold timing groups on output pins; the reader warns on each one, and leakage does not use them.
suppress_msg 1212
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO OA SIMPLE} {
    lappend libraries $library_folder/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend libraries $library_folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $library_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {[info exists ::env(LEAKAGE_LIBERTY)]} {
  lappend libraries {*}$::env(LEAKAGE_LIBERTY)
}
foreach library $libraries {
  if {![file exists $library]} {
    puts "LEAKAGE FAIL: no Liberty file $library"
    exit 1
  }
  puts "LEAKAGE reading [file tail $library]"
  read_liberty $library
}

# Link the netlist
# Macros without Liberty stay black boxes, and their rows say NA rather than a zero.
puts "LEAKAGE linking $::env(LEAKAGE_TOP) from $::env(LEAKAGE_NETLIST)"
if {[catch {read_verilog $::env(LEAKAGE_NETLIST); link_design $::env(LEAKAGE_TOP)} message]} {
  puts "LEAKAGE FAIL: $message"
  exit 1
}

# Write one row per leaf instance
set table [open $::env(LEAKAGE_OUT) w]
puts $table "instance\tcell\tleakage_w"
set count 0
set black_boxes 0
set total 0.0
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  if {[$instance liberty_cell] eq "NULL"} {
    puts $table "$name\t$cell\tNA"
    incr black_boxes
    continue
  }
  set leakage [lindex [sta::instance_power $instance [sta::cmd_scene]] 2]
  puts $table "$name\t$cell\t$leakage"
  set total [expr {$total + $leakage}]
  incr count
}
close $table

puts [format "LEAKAGE %d instances, %d without Liberty, %.4f mW in all" $count $black_boxes [expr {$total * 1e3}]]
puts "LEAKAGE done $::env(LEAKAGE_OUT)"
