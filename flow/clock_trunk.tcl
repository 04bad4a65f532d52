# Clock trees, built level by level from the placed sinks

source flow/trees.tcl

# A buffer at (x, y) whose new net takes over the given input pins
proc drive {pins cell_master name x y} {
  set buffer [drive_pins $pins $cell_master $name ${name}_clock $x $y]
  set net [[$buffer findITerm Y] getNet]
  $net setSigType CLOCK
  lappend ::clock_nets $net
  return $buffer
}

# One buffer per group, at the group's centroid. Returns the buffers' inputs as items for the level above.
proc add_level {groups cell_master prefix} {
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set buffer [drive [lmap item $group {lindex $item 0}] $cell_master ${prefix}_$index $x $y]
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}
# The net behind a clock port's controller: port buffer, clock gate, then the OR cell of the glitch-free switch
proc controller_output {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set hop 0} {$hop < 4} {incr hop} {
    set next NULL
    foreach pin [$net getITerms] {
      set cell [[[$pin getInst] getMaster] getName]
      set input [[$pin getMTerm] getName]
      if {[string match BUF* $cell] && $input eq "A"} {
        set next [[[$pin getInst] findITerm Y] getNet]
      } elseif {[string match ICG* $cell] && $input eq "CLK"} {
        set next [[[$pin getInst] findITerm GCLK] getNet]
      } elseif {[string match OR2* $cell]} {
        return [[[$pin getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "no controller behind port $port"
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# sinks of a tree net: register and macro clock pins, as items
proc sinks_of {net} {
  set items {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [is_gate [$pin getInst]]} {
      continue
    }
    lappend items [list $pin {*}[pin_center $pin]]
  }
  return $items
}

# A cell's centre beside a macro's pin, clear of the 2.16 um halo on the pin's side and level with the pin
proc beside_macro {pin cell_master} {
  set box [[$pin getInst] getBBox]
  lassign [pin_center $pin] x y
  set offset [expr {[ord::microns_to_dbu 2.16] + [$cell_master getWidth] / 2}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    return [list [expr {[$box xMin] - $offset}] $y]
  }
  return [list [expr {[$box xMax] + $offset}] $y]
}

# Clock gate clones
# Each functional gate is cloned once per cluster of its registers and the clone sits in the cluster, so a gated
# register sees a gate where a free one sees its leaf buffer and both branches have the same depth. A macro's
# clock pin is a cluster of its own, and its gate stands beside the pin, since the macro is a placement blockage.
proc clone_gates {net size span cell} {
  set block [ord::get_db_block]
  set inputs {}
  set clones 0
  set macro_gates 0
  foreach pin [$net getITerms] {
    set gate [$pin getInst]
    if {![is_gate $gate] || [[$pin getMTerm] getName] ne "CLK"} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated [sinks_of $gated_net]
    lappend ::gated_sinks {*}$gated
    set clusters {}
    set registers {}
    foreach item $gated {
      if {[[[[lindex $item 0] getInst] getMaster] isBlock]} {
        lappend clusters [list $item]
      } else {
        lappend registers $item
      }
    }
    if {[llength $registers]} {
      lappend clusters {*}[split_groups $registers $size $span]
    }
    set index 0
    foreach cluster $clusters {
      set sink [lindex $cluster 0 0]
      if {[[[$sink getInst] getMaster] isBlock]} {
        lassign [beside_macro $sink [master $cell]] x y
        incr macro_gates
      } else {
        lassign [centroid $cluster] x y
      }
      if {$index == 0} {
        $gate swapMaster [master $cell]
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
        set leaf $gate
      } else {
        set leaf [place_cell [master $cell] "[$gate getName]_clone_$index" $x $y]
        foreach control {ENA SE} {
          [$leaf findITerm $control] connect [[$gate findITerm $control] getNet]
        }
        set leaf_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm GCLK] connect $leaf_net
        foreach item $cluster {
          set sink [lindex $item 0]
          $sink disconnect
          $sink connect $leaf_net
        }
        [$leaf findITerm CLK] connect $net
        incr clones
      }
      lappend inputs [list [$leaf findITerm CLK] $x $y]
      incr index
    }
  }
  puts "[$net getName]: [llength $inputs] gate leaves, $clones of them clones, $macro_gates beside macros"
  return $inputs
}

# Builds levels above the given inputs, one {fanout cell} pair a level and the last pair repeated, until at most
# root_fanout are left. The root then drives them, placed either beside the controller with repeaters every
# reach (dbu) down to a single top, or at their centroid.
proc build_trunk {net inputs levels root_fanout root_cell root_place prefix reach} {
  set items $inputs
  set level 0
  while {[llength $items] > $root_fanout} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] fanout cell
    set groups [split_groups $items $fanout 1e12]
    puts "$prefix level $level: [llength $items] inputs in [llength $groups] groups of $cell"
    set items [add_level $groups [master $cell] ${prefix}_level_$level]
    if {$level == 0} {
      set ::drive_points($prefix) [lmap item $items {[lindex $item 0] getInst}]
    }
    incr level
  }

  set driver [[$net getFirstOutput] getInst]
  lassign [pin_center [$driver findITerm Y]] controller_x controller_y
  if {$root_place eq "controller"} {
    lassign [lindex $items 0] top top_x top_y
    set distance [expr {abs($top_x - $controller_x) + abs($top_y - $controller_y)}]
    set steps [expr {int(ceil(double($distance) / $reach))}]
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
      set x [expr {$controller_x + ($top_x - $controller_x) * $step / $steps}]
      set y [expr {$controller_y + ($top_y - $controller_y) * $step / $steps}]
      set top [[drive [list $top] [master [lindex $levels end 1]] ${prefix}_repeater_$step $x $y] findITerm A]
    }
    set items [list [list $top $controller_x $controller_y]]
    puts "$prefix root beside the controller, [expr {$steps - 1}] repeaters over [expr {$distance / 1000.0}] um"
  }
  lassign [centroid $items] x y
  set root [drive [lmap item $items {lindex $item 0}] [master $root_cell] ${prefix}_root $x $y]
  [$root findITerm A] connect $net
  return $level
}

set tree_cells {}
set clock_nets {}

# controllers beside their pins
# Placement draws the port buffers and controllers together toward clk_scan, up to 160 um from their own pins.
# They go back beside their pins, since every micron of wire ahead of the tree counts against insertion.
# A pin above a macro column has its controller moved to the nearer side of the column. Legalization would
# otherwise push the cells off the macro to both sides, 22 um apart (run 29: 30 ps more clk_core insertion).
proc clear_of_macros {x} {
  set halo [ord::microns_to_dbu 2.16]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set low [expr {[$box xMin] - $halo - 4000}]
      set high [expr {[$box xMax] + $halo}]
      if {$x > $low && $x < $high} {
        set x [expr {$x - $low < $high - $x ? $low : $high}]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return $x
}

proc move_beside_pin {port prefix} {
  set block [ord::get_db_block]
  set pin_box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 4000, [clear_of_macros [$pin_box xMin]]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$pin_box yMin]))}]
  foreach pin [[[$block findBTerm $port] getNet] getITerms] {
    [$pin getInst] setLocation $x $y
  }
  set moved 0
  if {$prefix ne ""} {
    foreach inst [$block getInsts] {
      if {[string match $prefix.* [$inst getName]]} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "$port: port buffer and $moved controller cells to [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}
move_beside_pin clk_core u_occ_core
move_beside_pin clk_adc u_occ_adc
move_beside_pin hclk u_bus_clock_mux
move_beside_pin clk_scan ""

# clk_core's port buffer and the OR of its switch drive the root of the largest tree, so they take the next
# sizes up.
[[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst] swapMaster [master BUFx12f_ASAP7_75t_SL]
[$block findInst u_occ_core.u_clock_or] swapMaster [master OR2x6_ASAP7_75t_SL]

# clk_scan to the far controllers
# clk_scan now enters beside clk_core and runs about 260 um to the clk_adc controller. It is held at 0 by case
# analysis in the flow's constraints, so repair never sees it, and it gets SLVT repeaters here.
proc repeat_to {pin cell reach} {
  set net [$pin getNet]
  lassign [pin_center [$net getFirstOutput]] source_x source_y
  lassign [pin_center $pin] x y
  set steps [expr {int(ceil(double(abs($x - $source_x) + abs($y - $source_y)) / $reach))}]
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set buffer [drive [list $pin] [master $cell] "[$net getName]_repeater_$step" \
      [expr {$source_x + ($x - $source_x) * $step / $steps}] [expr {$source_y + ($y - $source_y) * $step / $steps}]]
    set pin [$buffer findITerm A]
  }
  $pin connect $net
  return [expr {$steps - 1}]
}

# The port buffer takes clk_core's size and drives only the core controller's scan gate, and a second buffer
# beside it drives the far controllers. With one BUFx4 for all three, clk_scan_core came 22 ps after clk_core and
# missed its insertion limit in shift (run 21).
set scan_buffer [[lindex [[[$block findBTerm clk_scan] getNet] getITerms] 0] getInst]
$scan_buffer swapMaster [master BUFx12f_ASAP7_75t_SL]
set scan_net [[$scan_buffer findITerm Y] getNet]
set far_pins {}
foreach pin [$scan_net getITerms] {
  if {[$pin isInputSignal] && ![string match u_occ_core.* [[$pin getInst] getName]]} {
    lappend far_pins $pin
  }
}
lassign [pin_center [$scan_buffer findITerm Y]] x y
set far_buffer [drive $far_pins [master BUFx12f_ASAP7_75t_SL] clk_scan_far $x $y]
[$far_buffer findITerm A] connect $scan_net
foreach pin $far_pins {
  set repeaters [repeat_to $pin BUFx12f_ASAP7_75t_SL [expr {80 * $dbu}]]
  puts "clk_scan to [[$pin getInst] getName]: $repeaters repeaters"
}

# clk_core
# Free registers get a leaf buffer per cluster, gated registers a gate clone per cluster. The leaf buffer is the
# smaller BUFx6f, whose delay is close to the gate's, and a gate clone takes at most 24 registers, since the gate
# is the slowest leaf. Drive points take ten leaves and every node above them four, so the trunk has three levels
# from its centre to the leaves. A binary trunk needed two more levels and about 25 ps more.
set core_net [controller_output clk_core]
set gated_sinks {}
set leaf_span [expr {40 * $dbu}]
set core_sinks [sinks_of $core_net]
# Each SRAM clock pin (25 fF) gets a leaf of its own, a BUFx6f if it is free and its own ICGx5 beside it if it is
# gated. Clustered with 31 registers, it left their clock slew at 119 ps at TT.
set register_sinks {}
set macro_sinks {}
foreach item $core_sinks {
  if {[[[[lindex $item 0] getInst] getMaster] isBlock]} {
    lappend macro_sinks [list $item]
  } else {
    lappend register_sinks $item
  }
}
set core_leaves [concat [add_level [split_groups $register_sinks 32 $leaf_span] [master BUFx6f_ASAP7_75t_SL] core_leaf] \
  [add_level $macro_sinks [master BUFx6f_ASAP7_75t_SL] core_macro_leaf]]
set core_gates [clone_gates $core_net 24 $leaf_span ICGx5_ASAP7_75t_SL]
puts "clk_core: [llength $core_leaves] leaf buffers, [llength $core_gates] gate leaves"
build_trunk $core_net [concat $core_leaves $core_gates] \
  {{10 BUFx16f_ASAP7_75t_SL} {4 BUFx24_ASAP7_75t_SL} {5 BUFx24_ASAP7_75t_SL}} 1 BUFx24_ASAP7_75t_SL controller core \
  [expr {120 * $dbu}]

# clk_adc
# The ADC port registers move beside their pins and get their own branch, level with the drive points of the
# FIFO's write side, so that they are clocked early and the ADC inputs need little hold delay.
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set hop 0} {$hop < 8} {incr hop} {
    set next NULL
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "D"} {
        return $inst
      }
      set next [[$inst findITerm Y] getNet]
    }
    set net $next
  }
  error "no register behind port $port"
}

set adc_net [controller_output clk_adc]
set port_registers {}
set column 0
foreach port [$block getBTerms] {
  if {![string match {adc_data*} [$port getName]] && [$port getName] ne "adc_valid"} {
    continue
  }
  set register [port_register [$port getName]]
  set pin_box [$port getBBox]
  $register setLocation [expr {[$pin_box xMax] + (2 + 2 * ($column % 3)) * $dbu}] [$pin_box yMin]
  incr column
  lappend port_registers $register
}

set port_sinks {}
set write_sinks {}
foreach item [sinks_of $adc_net] {
  if {[[lindex $item 0] getInst] in $port_registers} {
    lappend port_sinks $item
  } else {
    lappend write_sinks $item
  }
}
set port_leaves [add_level [split_groups $port_sinks 32 $leaf_span] [master BUFx6f_ASAP7_75t_SL] adc_port_leaf]
set write_leaves [add_level [split_groups $write_sinks 32 $leaf_span] [master BUFx6f_ASAP7_75t_SL] adc_leaf]
set adc_branches [concat [add_level [list $port_leaves] [master BUFx16f_ASAP7_75t_SL] adc_port_branch] \
  [add_level [split_groups $write_leaves 10 1e12] [master BUFx16f_ASAP7_75t_SL] adc_drive]]
puts "clk_adc: [llength $port_registers] port registers on [llength $port_leaves] leaves, [llength $write_leaves] write-side leaves"
build_trunk $adc_net $adc_branches {{8 BUFx24_ASAP7_75t_SL}} 8 BUFx24_ASAP7_75t_SL centroid adc [expr {100 * $dbu}]

# hclk
# The register file under the AHB pins gets leaves and drive points under a root at their centroid.
set bus_net [controller_output hclk]
set bus_leaves [add_level [split_groups [sinks_of $bus_net] 32 $leaf_span] [master BUFx6f_ASAP7_75t_SL] bus_leaf]
build_trunk $bus_net $bus_leaves {{6 BUFx16f_ASAP7_75t_SL}} 6 BUFx24_ASAP7_75t_SL centroid bus [expr {100 * $dbu}]

# trunk wires
# Every tree net above the leaves gets double spacing, which halves its coupling. The width stays at the minimum,
# since ASAP7 forbids a wire whose width is an even multiple of it (W.3) and a wide wire that bends (AUX.3).
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $clock_nets {
  if {![string match *_leaf_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
puts "clock cells placed: [llength $tree_cells]"

# controller flops
# The controllers' own flops run on the clock ahead of the switch, a few picoseconds after the pin, while every
# other register of the domain is a whole tree later. A chain of buffers beside the controller brings them to the
# tree's mean arrival at the slow corner. With a tenth more, as before, they were the domain's latest sinks at
# 410 ps.
proc arrival {pin} {
  return [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
}

proc mean_arrival {sinks} {
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $sinks]} {incr index 16} {
    set total [expr {$total + [arrival [lindex $sinks $index 0]]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc delay_controller_flops {port sinks cell} {
  set block [ord::get_db_block]
  set port_net [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
  set port_net [[[$port_net getInst] findITerm Y] getNet]
  set flops {}
  foreach pin [$port_net getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK" && ![is_gate [$pin getInst]]} {
      lappend flops $pin
    }
  }
  lassign [pin_center [lindex $flops 0]] x y
  set sample [lindex $flops 0]

  estimate_parasitics -placement
  set target [mean_arrival $sinks]
  set start [arrival $sample]
  set head [[drive $flops [master $cell] ${port}_controller_delay_0 $x $y] findITerm A]
  $head connect $port_net
  estimate_parasitics -placement
  set step [expr {[arrival $sample] - $start}]
  set count [expr {max(1, int(round(($target - $start) / $step)))}]
  $head disconnect
  for {set index 1} {$index < $count} {incr index} {
    set head [[drive [list $head] [master $cell] ${port}_controller_delay_$index $x $y] findITerm A]
  }
  $head connect $port_net
  estimate_parasitics -placement
  puts [format "%s: %d controller flops behind %d buffers, %.1f ps against a target of %.1f ps" $port [llength $flops] \
    $count [arrival $sample] $target]
}

# drive point sizing
# Drive points far from the trunk's centre or over sparse rows see longer wires than the rest. Every drive point
# whose leaves are clocked more than 10 ps ahead of the latest is made one size smaller per round, which delays
# it by 4 to 10 ps, so the domain's spread shrinks without a single added cell.
proc leaf_arrival {leaf} {
  set output [$leaf findITerm [expr {[is_gate $leaf] ? "GCLK" : "Y"}]]
  set latest 0.0
  foreach pin [[$output getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set latest [expr {max($latest, [arrival $pin])}]
    }
  }
  return $latest
}

proc drive_point_arrival {buffer} {
  set latest 0.0
  foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set latest [expr {max($latest, [leaf_arrival [$pin getInst]])}]
    }
  }
  return $latest
}

proc balance_drive_points {buffers sizes rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap buffer $buffers {drive_point_arrival $buffer}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set resized 0
    foreach buffer $buffers arrival $arrivals {
      set size [lsearch $sizes [[$buffer getMaster] getName]]
      if {$latest - $arrival > 10 && $size < [llength $sizes] - 1} {
        $buffer swapMaster [master [lindex $sizes $size+1]]
        incr resized
      }
    }
    puts [format "drive points, round %d: leaves clocked %.1f to %.1f ps, %d made smaller" $round $earliest $latest $resized]
  }
}

set_propagated_clock [all_clocks]
balance_drive_points $drive_points(core) {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} 5

delay_controller_flops clk_core [concat $core_sinks $gated_sinks] BUFx4_ASAP7_75t_SL
delay_controller_flops clk_adc [concat $port_sinks $write_sinks] BUFx4_ASAP7_75t_SL
