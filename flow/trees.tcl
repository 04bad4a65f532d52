# Shared by the clock trees and the scan-enable tree

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "no cell $name"
  }
  return $cell
}

proc pin_center {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {object x y} at a median of their wider side until every group has at most size members and spans
# at most span (half perimeter, dbu). The split follows the number of groups on each side, so the groups come
# out nearly equal rather than in powers of two.
proc split_groups {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  set needed [expr {($count + $size - 1) / $size}]
  if {$needed == 1} {
    if {$width + $height <= $span || $count == 1} {
      return [list $items]
    }
    set needed 2
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set first [expr {int(round(double($count) * ($needed / 2) / $needed))}]
  return [concat [split_groups [lrange $items 0 $first-1] $size $span] \
    [split_groups [lrange $items $first end] $size $span]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A new cell centred on (x, y) and kept inside the core, so that legalization moves it only a little.
proc place_cell {cell_master name x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $cell_master $name]
  set x [expr {max([$core xMin], min([$core xMax] - [$cell_master getWidth], $x - [$cell_master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$cell_master getHeight], $y - [$cell_master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $inst
}

# A buffer at (x, y) whose new net takes over the given input pins
proc drive_pins {pins cell_master name net_name x y} {
  set buffer [place_cell $cell_master $name $x $y]
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $buffer
}
