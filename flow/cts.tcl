# Clock trees, then setup and hold repair at both corners

source flow/setup.tcl
read_db $build/5_place.odb
source flow/parasitics.tcl
source flow/timing.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# scan_en is left free here, so that the shift paths from QN to SI get hold repair in this mode too.
unset_case_analysis [get_ports scan_en]

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops, so their clock
# pins come off the net now and go on the register tree afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# trees
# Clock wires are estimated on M5, where the trunks run, rather than at the platform's average layer. Every tree
# cell is SLVT, since the insertion budget closes only there.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels \
  -repair_clock_nets

# leaves of the register trees
# A leaf is a clock buffer whose output drives flops and no further buffer. Macros go on the nearest leaf under
# their own root. The tree builder also hangs a lone flop straight on an H-tree branch net, where its clock slew
# came out at 149 ps against 60 ps, so such flops move onto the nearest leaf too.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc drives_buffer {net} {
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "A" && [string match BUF*_SL [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDFH* $master] || [string match DFFHQN* $master]}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF*_SL [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [drives_buffer $net]} {
    continue
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [is_flop [$load getInst]]} {
      lappend leaves [list $net [tree_root $net] {*}[$inst getLocation]]
      break
    }
  }
}

proc move_to_leaf {pin root} {
  set pin_box [$pin getBBox]
  set best_net NULL
  set best_distance 1e12
  foreach leaf $::leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    puts "no leaf of [$root getName] for [[$pin getInst] getName]"
    return 0
  }
  $pin disconnect
  $pin connect $best_net
  puts "[[$pin getInst] getName] clock on [$best_net getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  return 1
}

foreach {macro root} $macro_clocks {
  if {![move_to_leaf [$macro findITerm clk] $root]} {
    error "macro [$macro getName] has no clock"
  }
}

set stray 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net ne "NULL" && [drives_buffer $net]} {
    incr stray [move_to_leaf $pin [tree_root $net]]
  }
}
puts "flops moved off branch nets: $stray"

# scan chains by leaf
source flow/restitch.tcl

# Port budgets count from the mean clock arrival, which the constraints measure once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_clock_skew

# The reordered chains and the macros' clock pins bring new wires, so slew and load are repaired first.
estimate_parasitics -placement
repair_design
detailed_placement

# repair after the tree
# Hold is repaired with a small margin at both corners, since sign-off's 10 ps hold uncertainty is in the constraints.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 72
repair_timing -hold -hold_margin 5 -max_utilization 72 -max_buffer_percent 30
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 72
repair_timing -hold -hold_margin 5 -max_utilization 72 -max_buffer_percent 30
detailed_placement
global_connect
check_placement -verbose

# report
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/7_cts.odb
