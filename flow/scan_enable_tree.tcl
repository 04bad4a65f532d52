# Scan-enable tree, built level by level from the placed loads

source flow/trees.tcl

# A buffer per group at its centroid, whose inputs are the items of the level above
proc enable_level {groups cell prefix} {
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set buffer [drive_pins [lmap item $group {lindex $item 0}] [master $cell] ${prefix}_$index ${prefix}_${index}_net \
      $x $y]
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# Buffers below a net, as the placer's repair left them
proc buffers_below {net} {
  set buffers {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName] {*}[buffers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $buffers
}

# loads behind the port buffer
# Timing-driven placement has already chained the loads through repair buffers, which go first.
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set repair_buffers [buffers_below [[$port_buffer findITerm Y] getNet]]
if {[llength $repair_buffers]} {
  remove_buffers {*}[get_cells $repair_buffers]
}
set enable_net [[$port_buffer findITerm Y] getNet]
set loads {}
foreach pin [$enable_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend loads [list $pin {*}[pin_center $pin]]
  }
}

# levels
# Leaves take 24 loads within 40 um. Two levels of eight above them leave about ten nodes for the port buffer,
# which repair then sizes.
set tree_cells {}
set items [enable_level [split_groups $loads 24 [expr {40 * $dbu}]] BUFx4f_ASAP7_75t_R scan_enable_leaf]
set level 0
while {[llength $items] > 12} {
  set items [enable_level [split_groups $items 8 1e12] BUFx12f_ASAP7_75t_R scan_enable_level_$level]
  incr level
}
foreach item $items {
  [lindex $item 0] connect $enable_net
}
puts "scan_en: [llength $repair_buffers] repair buffers removed, [llength $loads] loads, [llength $tree_cells] buffers in [expr {$level + 1}] levels below the port buffer"
