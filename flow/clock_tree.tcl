# Splits placed items {x y payload} at the median of their longer side until
# no group holds more than limit of them.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set parts [expr {int(ceil([llength $items] / double($limit)))}]
  set half [expr {int(ceil($parts / 2.0)) * [llength $items] / $parts}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

# One buffer at the centre of a group, driving the group's pins.
proc add_group_buffer {master name group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [[$buffer getBBox] getDX] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $group {
    set pin [lindex $item 2]
    $pin disconnect
    $pin connect $net
  }
  return [list $x $y [$buffer findITerm A]]
}

# Replaces the buffers below a clock gate with a tree of fixed depth: leaf
# buffers over compact groups of sinks, mid buffers over groups of leaves,
# and one root beside the gate.
proc build_gate_tree {gate_pin prefix leaf_size mid_size leaf_cell mid_cell root_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gate_net [$gate_pin getNet]

  # Sinks
  set sinks {}
  set old_nets {}
  set pending [list $gate_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        continue
      }
      set output [$inst findITerm Y]
      lappend pending [$output getNet]
      lappend old_nets [$output getNet]
      odb::dbInst_destroy $inst
    }
  }

  # Leaves
  set leaves {}
  foreach group [split_groups $sinks $leaf_size] {
    lappend leaves [add_group_buffer [$db findMaster $leaf_cell] ${prefix}_leaf_[llength $leaves] $group]
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # Mids
  set mids {}
  foreach group [split_groups $leaves $mid_size] {
    lappend mids [add_group_buffer [$db findMaster $mid_cell] ${prefix}_mid_[llength $mids] $group]
  }

  # Root
  set root [odb::dbInst_create $block [$db findMaster $root_cell] ${prefix}_root]
  $root setLocation {*}[[$gate_pin getInst] getLocation]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block clknet_${prefix}_root]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  foreach item $mids {
    [lindex $item 2] connect $root_net
  }
  [$root findITerm A] connect $gate_net
  return [list [llength $sinks] [llength $leaves] [llength $mids]]
}
