# Flow gate on a placed database

source flow/common/openroad.tcl
set database $::env(GATE_DB)
set sdc_files $::env(GATE_SDC)

read_db $database
read_corners {SS}

# Read each mode's constraints
# Every object that a constraint names must exist, so the log scan fails on
# any 'not found' or 'no valid objects' warning from these reads.
foreach sdc $sdc_files {
  puts "GATE reading $sdc"
  read_sdc $sdc
}

# Look for unconstrained endpoints
if {![info exists ::env(GATE_SKIP_ENDPOINTS)]} {
  puts "GATE checking constrained endpoints"
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -generated_clocks
}

# Check every supply pin
puts "GATE checking supply pins"
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 20} {
        puts "GATE FAIL unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "GATE unconnected supply pins: $open_supplies"
if {$open_supplies > 0} {
  puts "GATE FAIL $open_supplies supply pins are unconnected"
}

# Check every macro
puts "GATE checking macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "GATE FAIL macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "GATE FAIL macro $name lies outside the core"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    puts "GATE FAIL macro $name is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "GATE FAIL macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "GATE macros checked: [llength $macros]"

# Check the placement
puts "GATE checking placement"
if {[catch {check_placement -verbose} message]} {
  puts "GATE FAIL check_placement: $message"
}
puts "GATE done"
