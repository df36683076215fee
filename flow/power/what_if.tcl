# Power of a sign-off run's netlist with every cell swapped

# Read the run's netlist, parasitics and activity at TT
set run $::env(WHAT_IF_RUN)
set top $::env(WHAT_IF_TOP)
suppress_msg 1212
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO OA SIMPLE} {
    read_liberty $library_folder/asap7sc7p5t_${family}_${vt}_TT_nldm_211120.lib.gz
  }
  read_liberty $library_folder/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $library_folder/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_verilog $run/layout/final.v
link_design $top
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

proc total_power {} {
  set sums {0 0 0 0}
  foreach inst [sta::network_leaf_instances] {
    set sums [lmap sum $sums value [sta::instance_power $inst [sta::cmd_scene]] {expr {$sum + $value}}]
  }
  return [lmap sum $sums {format %.4f [expr {$sum * 1e3}]}]
}

proc report_case {label count} {
  lassign [total_power] internal switching leakage total
  puts "WHAT_IF $label: $count cells swapped, internal $internal, switching $switching, leakage $leakage, total $total mW"
}

# Cells that the recovery may change
# Clock cells, registers, clock gates, ties and delay cells stay.
set cells {}
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {[regexp {^(TAP|FILL|DECAP|SDF|DFF|ICG|TIE|HB)} $name] || [string match clkbuf* [get_name $inst]]
      || [string match clock_* [get_name $inst]]} {
    continue
  }
  if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name]} {
    lappend cells $inst
  }
}
report_case released 0

# Smallest member of each family by area, with and without fractional drives
proc smallest {fractional} {
  set smallest [dict create]
  foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {![regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> stem drive vt]} {
      continue
    }
    if {!$fractional && [regexp {x1p|xp} $drive]} {
      continue
    }
    set area [get_property $lib_cell area]
    if {![dict exists $smallest $stem/$vt] || $area < [lindex [dict get $smallest $stem/$vt] 1]} {
      dict set smallest $stem/$vt [list $lib_cell $area]
    }
  }
  return $smallest
}

proc swap_all {cells choose} {
  set originals {}
  set count 0
  foreach inst $cells {
    set name [get_property $inst ref_name]
    lappend originals [get_lib_cells */$name]
    set target [{*}$choose $name]
    if {$target ne "" && [get_name $target] ne $name} {
      replace_cell $inst $target
      incr count
    }
  }
  return [list $originals $count]
}

proc restore {cells originals} {
  foreach inst $cells original $originals {
    replace_cell $inst [lindex $original 0]
  }
}

proc to_rvt {name} {
  regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} rvt
  return [lindex [get_lib_cells -quiet */$rvt] 0]
}

proc to_smallest {table name} {
  regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> stem drive vt
  if {![dict exists $table $stem/$vt]} {
    return ""
  }
  return [lindex [dict get $table $stem/$vt] 0]
}

# Swap every cell to RVT
lassign [swap_all $cells to_rvt] originals count
report_case "every cell RVT" $count
restore $cells $originals

# Swap every cell to its family's smallest member
foreach fractional {0 1} label {"smallest without fractional drives" "smallest with fractional drives"} {
  lassign [swap_all $cells [list to_smallest [smallest $fractional]]] originals count
  report_case $label $count
  restore $cells $originals
}

# Swap the registers, then the registers and clock gates, to RVT
# These stay out of every case above, and out of the recovery, which keeps
# the clock network and the registers as released.
set registers [get_cells -quiet -filter "ref_name =~ SDF* || ref_name =~ DFF*" *]
lassign [swap_all $registers to_rvt] originals count
report_case "registers RVT" $count
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
lassign [swap_all $gates to_rvt] gate_originals gate_count
report_case "registers and clock gates RVT" [expr {$count + $gate_count}]
restore $gates $gate_originals
restore $registers $originals

# Swap the exclusive-ors among the cells above to RVT
set exclusive_ors [lmap inst $cells {expr {[regexp {^XN?OR} [get_property $inst ref_name]] ? $inst : [continue]}}]
lassign [swap_all $exclusive_ors to_rvt] originals count
report_case "exclusive-ors RVT" $count
restore $exclusive_ors $originals

# Take a recovery's repair back (the repair table of its route stage)
# This shows what the repair after routing cost on the final wires.
if {[info exists ::env(WHAT_IF_REPAIR)] && $::env(WHAT_IF_REPAIR) ne ""} {
  set channel [open $::env(WHAT_IF_REPAIR)]
  gets $channel
  set repaired {}
  set sized {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name before after
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    set lib_cell [lindex [get_lib_cells -quiet */$before] 0]
    if {![llength $inst] || $lib_cell eq ""} {
      error "$::env(WHAT_IF_REPAIR): no cell $name or no $before"
    }
    lappend repaired $inst
    lappend sized $lib_cell
  }
  close $channel
  set originals [lmap inst $repaired {get_lib_cells */[get_property $inst ref_name]}]
  foreach inst $repaired lib_cell $sized {
    replace_cell $inst $lib_cell
  }
  report_case "repair taken back" [llength $repaired]
  restore $repaired $originals
}
