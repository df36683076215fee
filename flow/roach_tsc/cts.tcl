# Roach-TSC top clock trees

source flow/roach_tsc/setup.tcl
source flow/roach_tsc/layout_settings.tcl
source flow/roach_tsc/clock_tree.tcl
source flow/common/fanout_trees.tcl
set start [clock seconds]
set reports $build/reports

read_db $build/5_place.odb
apply_placement_padding
read_sdc constraints/roach_tsc.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer} -clock $clock_routing_layers
apply_dont_use
set block [ord::get_db_block]
set core [$block getCoreArea]

# Take the tiles off dac_clk
set dac_clock_net [[$block findBTerm dac_clk] getNet]
set tile_clock_pins {}
foreach iterm [$dac_clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "farrow_tile"} {
    lappend tile_clock_pins $iterm
    $iterm disconnect
  }
}
if {[llength $tile_clock_pins] != 16} {
  error "expected 16 tile clock pins on dac_clk, found [llength $tile_clock_pins]"
}

# Split each clock gate whose registers spread wide into copies by location
# A gate whose tree spans a band, such as the output register's, clocks its
# far registers late. Each copy shares the gate's enable and drives one
# compact group of at most gate_split_size registers and gate_split_diameter
# um across, and joins the tap nearest to it. Without the diameter bound,
# the capture unit's sample gate kept seven registers 169 um apart on one
# branch, whose clock slew reached 147 ps at SS on the tree's estimates and
# 140.6 ps at TT in sign-off of the first make signoff run.
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne $dac_clock_net} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [iterm_centre $iterm] x y
      lappend sinks [list $iterm [to_dbu $x] [to_dbu $y]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [split_by_span $sinks $gate_split_size [to_dbu $gate_split_diameter]]
  if {[llength $groups] == 1} {
    continue
  }
  # The gate itself keeps the first group and moves to its centre, as each
  # copy does. Left where placement put it, beside its enable logic, the
  # output gate stood at (63.4, 166.6 um) with its registers on the south
  # edge: it hung on a west tap 200 um away, and in run make-signoff-3 its
  # registers (dac_data of lanes 0 and 1) came out of routing 61 ps earlier
  # than the tree's estimates against 20 to 30 ps for the other groups,
  # 43 ps before the port registers' mean at FF.
  set xs {}
  set ys {}
  foreach item [lindex $groups 0] {
    lassign $item iterm x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_[incr gate_copies]"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$inst getName]_copy_${gate_copies}_clock"]
    [$copy findITerm GCLK] connect $copy_net
    set xs {}
    set ys {}
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      lappend xs $x
      lappend ys $y
    }
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
puts "CLOCK $gate_copies clock gate copies for groups of at most $gate_split_size registers"
set top_sinks [$dac_clock_net getITerms]

# Find the tile columns, the central channel and the bands
set columns {}
set row_tops {}
set row_bottoms {}
foreach iterm $tile_clock_pins {
  lassign [iterm_centre $iterm] x y
  dict lappend columns [format %.3f $x] $iterm
  set box [[$iterm getInst] getBBox]
  lappend row_tops [to_microns [$box yMax]]
  lappend row_bottoms [to_microns [$box yMin]]
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 8} {
  error "expected 8 tile columns, found [llength $column_xs]"
}
set array_bottom [tcl::mathfunc::min {*}$row_bottoms]
set array_top [tcl::mathfunc::max {*}$row_tops]
set lower_row_top [tcl::mathfunc::min {*}$row_tops]
set upper_row_bottom [tcl::mathfunc::max {*}$row_bottoms]
set channel_y [expr {($lower_row_top + $upper_row_bottom) / 2}]
set north_y [expr {($array_top + [to_microns [$core yMax]]) / 2}]
set south_y [expr {([to_microns [$core yMin]] + $array_bottom) / 2}]

# Put each column's tap in the middle of the channel west of its tiles
set tap_xs [lmap x $column_xs {expr {$x - $channel_width / 2}}]
set root_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs 7]) / 2}]

# Run the trunk from the port up the west band and along the central channel
# The trunk climbs between the two SRAM columns, where only logic lies.
set sram_west_edge {}
set sram_east_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend sram_east_edge [to_microns [$box xMax]]
    lappend sram_west_edge [to_microns [$box xMin]]
  }
}
set spine_x [expr {([tcl::mathfunc::min {*}$sram_east_edge] + [tcl::mathfunc::max {*}$sram_west_edge]) / 2}]
set port_box [[lindex [[$block findBTerm dac_clk] getBPins] 0] getBBox]
set entry_x [expr {[to_microns [$core xMin]] + 2.0}]
set entry_y [expr {max([to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]], [to_microns [$core yMin]] + 1.0)}]
set clock_tree_buffers {}
set root_net [clock_route clock_trunk $dac_clock_net \
  [list [list $entry_x $entry_y] [list $entry_x $entry_y] [list $spine_x $entry_y] [list $spine_x $channel_y] [list $root_x $channel_y]] \
  $trunk_spacing]
set spine_top_net [lindex $clock_route_corners 2]
puts [format "CLOCK trunk from (%.1f, %.1f) by x %.1f to the root at (%.1f, %.1f), %d buffers" \
  $entry_x $entry_y $spine_x $root_x $channel_y [llength $clock_tree_buffers]]

# Branch the H-tree in the central channel, two ways at each level
set level_nets [list $root_net]
set level_xs [list $root_x]
set pair_nets {}
foreach level {1 2 3} span {4 2 1} {
  set next_nets {}
  set next_xs {}
  foreach net $level_nets index [lsearch -all $level_xs *] {
    foreach side {0 1} {
      set first [expr {$index * 2 * $span + $side * $span}]
      set last [expr {$first + $span - 1}]
      set branch_x [expr {([lindex $tap_xs $first] + [lindex $tap_xs $last]) / 2}]
      lappend next_nets [clock_buffer "clock_htree_${level}_[expr {$index * 2 + $side}]" $net $branch_x $channel_y]
      lappend next_xs $branch_x
      if {$level == 2} {
        lappend pair_nets [clock_buffer "clock_band_[expr {$index * 2 + $side}]" $root_net $branch_x $channel_y]
      }
    }
  }
  set level_nets $next_nets
  set level_xs $next_xs
}
set column_nets $level_nets

# Drive the two tiles of each column from its tap
foreach net $column_nets x $column_xs {
  foreach iterm [dict get $columns $x] {
    $iterm connect $net
  }
}
puts "CLOCK H-tree with [llength $clock_tree_buffers] buffers in all to 16 tile clock pins"

# Branch north and south into the bands above and below each column
# The sample and output registers and the rest of the bands' logic hang on
# these taps. Their branch leaves the H-tree root and runs to a band buffer
# beside each level-2 buffer, so it is two levels shorter than the path to
# the tiles and leaves room for the local trees and gates. The band buffers
# lie in mirror pairs about the root, which keeps the tiles' branches
# matched.
set taps {}
foreach x $tap_xs index {0 1 2 3 4 5 6 7} {
  set net [lindex $pair_nets [expr {$index / 2}]]
  dict set taps north_$index [list [clock_buffer "clock_tap_north_$index" $net $x $north_y] $x $north_y]
  dict set taps south_$index [list [clock_buffer "clock_tap_south_$index" $net $x $south_y] $x $south_y]
}

# Branch into the west band where the trunk turns east
# The west band's registers sit mostly behind clock gates with large trees
# of their own, so their taps are fed early and padded up to the tiles.
set west_net [clock_buffer clock_west_entry $spine_top_net $spine_x $channel_y]
set west_bottom [to_microns [$core yMin]]
set west_top [to_microns [$core yMax]]
set west_xs [list [expr {([to_microns [$core xMin]] + $spine_x) / 2}] $spine_x [expr {($spine_x + [lindex $tap_xs 0]) / 2}]]
foreach half {lower upper} {
  if {$half eq "lower"} {
    set half_y [expr {($west_bottom + $channel_y) / 2}]
  } else {
    set half_y [expr {($channel_y + $west_top) / 2}]
  }
  set half_net [clock_buffer "clock_west_$half" $west_net $spine_x $half_y]
  foreach row {0 1} {
    set y [expr {$half_y + ($row - 0.5) * ($channel_y - $west_bottom) / 2}]
    foreach x $west_xs column {0 1 2} {
      dict set taps west_${half}_${row}_$column [list [clock_buffer "clock_tap_west_${half}_${row}_$column" $half_net $x $y] $x $y]
    }
  }
}

# Hang every top sink on its nearest tap
# Each tap drives a net for its clock gates, one for its registers and one
# for its SRAMs, so that each kind can be delayed apart: a gated register is
# clocked a gate and a subtree later than an ungated one.
set tap_nets [dict create]
set gate_pins {}
foreach iterm $top_sinks {
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance 1e9
  dict for {name tap} $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lassign [dict get $taps $best] net tap_x tap_y
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gates
    lappend gate_pins $iterm
  } elseif {$master eq $sram_master} {
    set kind srams
  } else {
    set kind registers
  }
  if {![dict exists $tap_nets $best $kind]} {
    dict set tap_nets $best $kind [clock_buffer "clock_tap_${best}_$kind" $net $tap_x $tap_y]
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $best $kind]
}
dict for {name kinds} $tap_nets {
  puts "CLOCK tap $name: [join [lmap {kind net} $kinds {string cat [llength [$net getITerms]] " " $kind}] {, }] (driver included)"
}

# Legalize the scripted buffers and fix them in place
detailed_placement
foreach buffer $clock_tree_buffers {
  $buffer setPlacementStatus FIRM
}
stage_done h_tree $start

# Build the local trees below the taps, the clock gates and fab_clk
# The north taps drive their clock gates directly, with no tree between:
# their branch from the root is the longest, and with two tree levels above
# the gates their gated registers (the capture unit's sample registers among
# them) were clocked up to 52 ps after the tiles' registers at SS, beyond
# what padding the other groups could match. A north tap drives at most
# fourteen gates.
set tree_nets {}
dict for {name kinds} $tap_nets {
  dict for {kind net} $kinds {
    if {$kind eq "gates" && [string match north_* $name]} {
      continue
    }
    lappend tree_nets [$net getName]
  }
}
lappend tree_nets [[[$block findBTerm fab_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
stage_done local_trees $start

# Match every group of top registers to the tiles' registers at SS
# Each tile's registers are clocked its own insertion after its clock pin.
# The ungated registers of each tap are one group, and the registers
# behind each clock gate another. Each group is delayed toward the mean of
# the tiles' arrivals by buffers at its tap or at its gate's clock pin, so
# that the ports between the levels see one clock and the top's own paths
# need little hold repair.
set tile_pin_names [lmap iterm $tile_clock_pins {string cat [[$iterm getInst] getName] /dac_clk}]
set tile_insertion [read_tile_insertion $tile_views]
proc tile_register_arrival {corner} {
  global tile_pin_names tile_insertion
  set sum 0.0
  foreach name $tile_pin_names {
    set sum [expr {$sum + [pin_arrival $name $corner]}]
  }
  return [expr {$sum / [llength $tile_pin_names] + [dict get $tile_insertion $corner]}]
}
set group_roots [dict create]
set group_pads [dict create]
dict for {name kinds} $tap_nets {
  if {[dict exists $kinds registers]} {
    set net [dict get $kinds registers]
    dict set group_roots [$net getName] $name
    lassign [dict get $taps $name] tap_net x y
    dict set group_pads $name [list net $net $x $y]
  }
}
set sram_pins {}
foreach iterm $top_sinks {
  if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend sram_pins $name
    dict set group_pads $name [list pin $iterm]
  }
}
foreach iterm $gate_pins {
  set inst [$iterm getInst]
  dict set group_roots [[[$inst findITerm GCLK] getNet] getName] [$inst getName]
  dict set group_pads [$inst getName] [list pin $iterm]
}
# Find the tap of each clock gate
set gate_roots [dict create]
dict for {name kinds} $tap_nets {
  if {[dict exists $kinds gates]} {
    dict set gate_roots [[dict get $kinds gates] getName] $name
  }
}
array unset tap_of_net_cache
set gate_taps [dict create]
foreach iterm $gate_pins {
  dict set gate_taps [[$iterm getInst] getName] [tap_of_net [$iterm getNet] $gate_roots]
}

# Delay the taps first, then single gates and SRAMs
# Each tap's gate net is delayed by what its earliest gate group lacks, so
# that the gates share most of their delay. Strong pads approach the target
# from below, small pads then go one a round, and groups that overshoot are
# trimmed by SLVT swaps.
#
# The target lies top_register_lag after the tiles' registers at SS. Routed
# wires are faster than the tree's estimates, and the top's registers, whose
# whole path is top wiring, gain more than the tiles' registers behind
# their clock pins: in run make-signoff-2 they came out 26 ps before the
# tiles' port registers at SS, and 18 ps at FF. Groups are matched at SS
# alone. Run make-signoff-3 matched each group on the mean of its lack at
# SS and at FF; that left the capture unit's observation registers 37 ps
# after the port registers' mean at SS, and did not mend the FF spread,
# which came from the output gate's estimate.

# Find the groups of the top's port registers
# The registers behind sample_data, sample_valid, obs_data and obs_valid,
# and those that drive dac_data, hold the port budget with the tiles' port
# registers. In run exp-clock2, matched as the other groups, they came out
# of routing 5.6 ps (SS) and 3.9 ps (FF) before the tiles' port registers
# on average, and the capture unit's observation registers 31.0 ps before
# the mean of all port registers at FF (5.2 ps before it at SS), since
# their branch is mostly pad buffers, whose delay falls more from SS to FF
# than the tiles' wire. Their groups are matched port_register_lag later.
set port_groups [dict create]
array unset tap_of_net_cache
set port_pins [concat \
  [get_fanout -from [get_ports {sample_data[*] sample_valid obs_data[*] obs_valid}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {dac_data[*]}] -startpoints_only -flat]]
foreach pin $port_pins {
  if {[string first / [get_full_name $pin]] < 0} {
    continue
  }
  set clock_iterm [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set group [tap_of_net [$clock_iterm getNet] $group_roots]
  if {$group ne ""} {
    dict incr port_groups $group
  }
}
array unset tap_of_net_cache
puts "CLOCK [dict size $port_groups] groups hold port registers: [join [lmap {group count} $port_groups {string cat $group " " $count}] {, }]"
proc port_group_lag {group} {
  global port_groups port_register_lag
  return [expr {[dict exists $port_groups $group] ? $port_register_lag : 0.0}]
}

set pad_count 0
set group_pad_names [dict create]
set fine_padded [dict create]
set fine_delays {}
set fine_pad_delay $fine_pad_step
for {set round 1} {$round <= $pad_rounds} {incr round} {
  set target [expr {[tile_register_arrival SS] + $top_register_lag}]
  set means [tap_register_means $group_roots SS]
  foreach name $sram_pins {
    dict set means $name [expr {[pin_arrival $name SS] + $sram_clock_lead}]
  }
  # Measure what the last round's small pads added
  dict for {group before} $fine_padded {
    lappend fine_delays [expr {[dict get $means $group] - $before}]
  }
  set fine_padded [dict create]
  if {[llength $fine_delays]} {
    set fine_pad_delay [lindex [lsort -real $fine_delays] [expr {[llength $fine_delays] / 2}]]
    puts [format "CLOCK small pads add %.1f ps at SS (median of %d)" $fine_pad_delay [llength $fine_delays]]
  }
  set plan [dict create]
  if {$round == 1} {
    dict for {group mean} $means {
      if {[dict exists $gate_taps $group]} {
        set tap [dict get $gate_taps $group]
        set lack [expr {$target + [port_group_lag $group] - $mean}]
        if {![dict exists $plan gates:$tap] || $lack < [dict get $plan gates:$tap]} {
          dict set plan gates:$tap $lack
        }
      } elseif {[lindex [dict get $group_pads $group] 0] eq "net"} {
        dict set plan $group [expr {$target + [port_group_lag $group] - $mean}]
      }
    }
  } else {
    dict for {group mean} $means {
      dict set plan $group [expr {$target + [port_group_lag $group] - $mean}]
    }
  }
  set added 0
  dict for {group lack} $plan {
    if {[string match gates:* $group]} {
      set tap [string range $group 6 end]
      lassign [dict get $taps $tap] tap_net x y
      set pads [list net [dict get $tap_nets $tap gates] $x $y]
    } else {
      set pads [dict get $group_pads $group]
    }
    lassign $pads kind object x y
    if {$round <= $coarse_pad_rounds} {
      set step [expr {$kind eq "net" ? $pad_step : $gate_pad_step}]
      set cell [expr {$kind eq "net" ? $clock_tree_cell : $gate_pad_cell}]
    } else {
      set step $fine_pad_step
      set cell $fine_pad_cell
    }
    # Strong pads are rounded down. Small pads go one a round, to a group
    # that lacks over fine_pad_threshold of a small pad's delay as measured
    # in the rounds before, and the trim below takes back what overshoots:
    # rounded down, as the strong ones, they left groups anywhere up to a
    # pad below the target, and in run exp-clock2 the two groups of the
    # observation registers, 21 ps apart in this stage's estimates, came out
    # of routing 19 ps apart.
    if {$round <= $coarse_pad_rounds} {
      set buffers [expr {int(floor($lack / $step))}]
    } else {
      set buffers [expr {$lack > $fine_pad_delay * $fine_pad_threshold ? 1 : 0}]
      if {$buffers} {
        dict set fine_padded $group [dict get $means $group]
      }
    }
    for {set pad 0} {$pad < $buffers} {incr pad} {
      set name "clock_pad_[incr pad_count]"
      if {$kind eq "net"} {
        set object [pad_clock_net $object $name $x $y $cell]
      } else {
        pad_clock_pin $object $name $cell
      }
      incr added
      if {![string match gates:* $group]} {
        dict lappend group_pad_names $group $name
      }
    }
  }
  set values [dict values $means]
  puts [format "CLOCK round %d: target %.1f ps, %d groups from %.1f to %.1f ps, %d pad buffers added" \
    $round $target [dict size $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $added]
  if {$added == 0 && $round > $coarse_pad_rounds} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Trim the groups that overshoot
# A group more than trim_threshold past its target has its last own LVT
# pad swapped for its SLVT twin, which is about 8 ps faster at SS and fits
# the same site, once a round.
for {set trim 1} {$trim <= $trim_rounds} {incr trim} {
  set target [expr {[tile_register_arrival SS] + $top_register_lag}]
  set means [tap_register_means $group_roots SS]
  foreach name $sram_pins {
    dict set means $name [expr {[pin_arrival $name SS] + $sram_clock_lead}]
  }
  set swapped 0
  dict for {group mean} $means {
    if {$mean - $target - [port_group_lag $group] <= $trim_threshold || ![dict exists $group_pad_names $group]} {
      continue
    }
    foreach name [lreverse [dict get $group_pad_names $group]] {
      set inst [$block findInst $name]
      if {[regexp {^(BUF.*)_75t_L$} [[$inst getMaster] getName] -> stem]} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}_75t_SL]
        incr swapped
        break
      }
    }
  }
  set values [dict values $means]
  puts [format "CLOCK trim %d: target %.1f ps, groups from %.1f to %.1f ps, %d pads swapped to SLVT" \
    $trim $target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $swapped]
  if {$swapped == 0} {
    break
  }
  estimate_parasitics -placement
}
set means_ff [tap_register_means $group_roots FF]
dict for {group mean} [tap_register_means $group_roots SS] {
  puts [format "CLOCK group %s at %.1f ps SS, %.1f ps FF" $group $mean [dict get $means_ff $group]]
}
foreach buffer $clock_tree_buffers {
  $buffer setPlacementStatus FIRM
}
foreach corner {SS FF} {
  set pins [lmap name $tile_pin_names {pin_arrival $name $corner}]
  puts [format "CLOCK %s: tile clock pins from %.1f to %.1f ps, tiles' registers at %.1f ps, top registers at %.1f ps" \
    $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
    [tile_register_arrival $corner] [mean_clock_arrival dac_clk $corner]]
}
stage_done clock_match $start
write_db $build/6_cts_trees.odb

# Source the constraints again against the built trees
# The port budgets' reference register is chosen as the SDC is read, so the
# parasitics are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/roach_tsc.func.sdc
set_tile_hold_uncertainty $tile_hold_uncertainty

# Repair slew and load, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $cts_hold_margin -allow_setup_violations
detailed_placement -max_displacement {40 110}
check_placement -verbose
global_connect
stage_done repair_timing $start

# The shift-mode hold repair reads this database in a session of its own
# (cts_shift_hold.tcl) and writes 6_cts.odb.
write_db $build/6_cts_func.odb
stage_done cts $start
