# Chain ends, shared by the stitching at placement and the reordering after the tree

# A synchronizer's first stage may be metastable, so it never ends a chain, where it would reach scan_out. The
# last flop that is not one moves to the end.
proc first_stage {inst} {
  return [regexp {sync_stage\\?\[0\\?\]} [$inst getName]]
}

proc end_on_plain_flop {order} {
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [first_stage [lindex $order $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}
