# High fanout buffer trees

# Split a list of {object x y} items into groups of at most max items
# Each split cuts the group's longer side at its median, so groups stay
# compact.
proc split_by_location {items max} {
  if {[llength $items] <= $max} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max] \
    [split_by_location [lrange $sorted $half end] $max]]
}

# Move a point out of every macro and its halo
proc clear_of_macros {x y} {
  global tree_macro_boxes
  foreach box $tree_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Return the centre of an instance pin's cell
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive each group of a net's loads from its own buffer, level by level
# Leaf buffers sit at the centre of up to leaf_size loads, and each upper
# level drives up to branch_size buffers, until the driver is left with
# branch_size loads or fewer. Placement legalizes the buffers later.
proc build_fanout_tree {net leaf_size branch_size leaf_cell branch_cell} {
  global tree_buffer_count
  set block [ord::get_db_block]
  set db [ord::get_db]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list $iterm {*}[pin_location $iterm]]
    }
  }
  set group_size $leaf_size
  set cell $leaf_cell
  set level 0
  while {[llength $loads] > $branch_size} {
    set next {}
    set index 0
    foreach group [split_by_location $loads $group_size] {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      lassign [clear_of_macros [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]] x y
      set name "[$net getName]_tree${level}_$index"
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      # Name the net apart from its buffer, since Verilog keeps one namespace
      set branch [odb::dbNet_create $block ${name}_net]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr tree_buffer_count
    }
    set loads $next
    set group_size $branch_size
    set cell $branch_cell
    incr level
  }
  return $level
}

# Return the half perimeter of a net's loads in microns
proc load_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [pin_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Build trees for every signal net with more than min_fanout loads
# Nets with at least spread_fanout loads over more than spread_span um, such
# as the tiles' broadcast inputs, get a tree of four loads a buffer. Clock
# nets are left to the clock tree.
proc build_fanout_trees {min_fanout leaf_size branch_size leaf_cell branch_cell spread_fanout spread_span} {
  global tree_macro_boxes tree_buffer_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {3 * $dbu}]
  set tree_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend tree_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set tree_buffer_count 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $spread_fanout} {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[string match -nocase *clk [[$iterm getMTerm] getName]]} {
        set clocked 1
        break
      }
    }
    if {$clocked} {
      continue
    }
    if {[$net getITermCount] > $min_fanout} {
      lappend nets [list $net $leaf_size $branch_size]
    } elseif {[load_span $net] > $spread_span} {
      lappend nets [list $net 4 4]
    }
  }
  foreach entry $nets {
    lassign $entry net leaf branch
    set fanout [expr {[$net getITermCount] - 1}]
    set levels [build_fanout_tree $net $leaf $branch $leaf_cell $branch_cell]
    puts "TREE [$net getName]: $fanout loads in $levels levels"
  }
  puts "TREE $tree_buffer_count buffers in [llength $nets] nets"
}
