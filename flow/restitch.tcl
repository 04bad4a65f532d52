# Scan chains reordered by clock-tree leaf, sourced after the tree is built

# Each chain keeps its flops, but they now follow each other by leaf buffer of the tree, and the leaves by
# distance. Shift paths then mostly stay under one leaf, where skew is small, so hold repair needs far fewer
# buffers on them. Buffers that only served the old order are removed.
proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_first {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set gap [distance $here [lindex $item 1]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

source flow/chain_end.tcl

set block [ord::get_db_block]
set chain_report [open $build/scan_chains_cts.tsv w]
puts $chain_report "chain\tdomain\tlength\tfirst\tlast"
set domains {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
  clk_core clk_core clk_core clk_adc hclk}
for {set chain 0} {$chain < 16} {incr chain} {
  set output_buffer [$block findInst "scan_out_buffer_$chain"]
  set input_buffer [$block findInst "scan_in_buffer_$chain"]
  set start_net [[$input_buffer findITerm Y] getNet]

  # the chain as stitched, from scan_out back to scan_in
  set flops {}
  set net [[$output_buffer findITerm A] getNet]
  while {$net ne $start_net} {
    set driver [chain_driver $net]
    if {$driver eq "NULL"} {
      error "chain $chain has no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }

  # leaves by distance from the scan_in buffer, flops by distance within each leaf
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] [list $flop [$flop getLocation]]
  }
  set leaf_items {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach member $members {
      lassign [lindex $member 1] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    set count [llength $members]
    lappend leaf_items [list $leaf [list [expr {$x / $count}] [expr {$y / $count}]]]
  }
  set here [$input_buffer getLocation]
  set order {}
  foreach leaf [nearest_first $leaf_items $here] {
    set members [nearest_first [dict get $leaves $leaf] $here]
    lappend order {*}$members
    set here [[lindex $members end] getLocation]
  }

  set order [end_on_plain_flop $order]

  # new connections
  set previous $start_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set buffer_input [$output_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts $chain_report "$chain\t[lindex $domains $chain]\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $chain_report

source flow/unloaded_buffers.tcl
set removed [remove_unloaded_buffers $block]
puts "scan chains reordered by leaf, $removed buffers removed"
