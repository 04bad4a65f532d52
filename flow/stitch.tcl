# Scan chains stitched by location, sourced after global placement

# chains by domain
# Chains 0 to 13 take the clk_core flops, 14 the clk_adc flops and 15 the hclk flops. The controllers' flops
# are plain flops and never on a chain.
set chain_plan {
  clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
  clk_adc {14}
  hclk {15}
}

proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set location [$inst getLocation]
      set clock_net [[[$inst findITerm CLK] getNet] getName]
      lappend flops [list $inst [lindex $location 0] [lindex $location 1] $clock_net]
    }
  }
  return $flops
}

# Each chain runs south through the west half of its strip and back north through the east half, so that both
# ends lie near the scan pins on the north edge. Within each half the flops of one clock gate follow each other,
# in alternate directions, so that few shift paths cross between branches of the tree and need hold buffers.
proc chain_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {-decreasing -increasing} {
    set groups [dict create]
    foreach flop $part {
      dict lappend groups [lindex $flop 3] $flop
    }
    foreach clock_net [lsort [dict keys $groups]] {
      lappend order {*}[lsort -real $direction -index 2 [dict get $groups $clock_net]]
      set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
    }
  }
  return $order
}

source flow/chain_end.tcl

# port buffers as buffer_ports gives the other ports, placed at the pin for legalization to move
# Their names carry no brackets, which extracted parasitics would escape and no longer match.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc place_beside {inst port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] - 2000}]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set chain_report [open $build/scan_chains.tsv w]
puts $chain_report "chain\tdomain\tlength\tfirst\tlast"
set chained 0
foreach {clock chains} $chain_plan {
  set flops [lsort -real -index 1 [scan_flops_of $clock]]
  set count [llength $flops]
  set chain_count [llength $chains]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set order [lmap flop [chain_order [lrange $flops $first $last]] {lindex $flop 0}]
    set order [end_on_plain_flop $order]

    # scan_in to the first SI, each QN to the next SI, the last QN to scan_out, through port buffers
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$input_port getNet]
    [$buffer findITerm Y] connect $previous
    place_beside $buffer $input_port
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output_port getNet]
    foreach iterm [$output_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIELO* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$output_net getITerms]] != 0} {
      error "scan_out\[$chain\] keeps a driver after its tie is removed"
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    place_beside $buffer $output_port

    puts $chain_report "$chain\t$clock\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
    incr chained [llength $order]
  }
}
close $chain_report

# every scan flop on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input eq [[$inst findITerm QN] getNet]} {
      error "[$inst getName] is on no chain"
    }
  }
}
if {$chained != $scan_flops} {
  error "$chained flops chained of $scan_flops scan flops"
}
puts "scan chains: $chained flops on 16 chains"
