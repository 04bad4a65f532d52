# Placement figures for comparing floorplans: DATABASE=FILE BUILD=DIR CONGESTION=FILE

source flow/setup.tcl
read_db $::env(DATABASE)
source flow/parasitics.tcl
source flow/timing.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc hpwl {net} {
  set box [$net getTermBBox]
  return [expr {[microns [$box dx]] + [microns [$box dy]]}]
}

# timing at the slow corner
estimate_parasitics -placement
set core_paths [find_timing_paths -path_group clk_core -path_delay max -scenes slow]
puts [format "figure clk_core_wns_ps %.1f" [get_property [lindex $core_paths 0] slack]]
puts [format "figure tns_ps %.1f" [total_negative_slack -max]]

# wirelength
set total 0.0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set total [expr {$total + [hpwl $net]}]
  incr nets
}
puts [format "figure hpwl_um %.0f" $total]
puts "figure signal_nets $nets"

# channel-response RAM wires
# A net that a macro output drives is on the read side, one that drives a macro input on the write side.
set read_nets 0
set read_length 0.0
set write_nets 0
set write_length 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match g_chresp* [$inst getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      incr read_nets
      set read_length [expr {$read_length + [hpwl $net]}]
    } else {
      incr write_nets
      set write_length [expr {$write_length + [hpwl $net]}]
    }
  }
}
puts [format "figure chresp_read_hpwl_um %.0f (%d nets)" $read_length $read_nets]
puts [format "figure chresp_write_hpwl_um %.0f (%d nets)" $write_length $write_nets]

# units
# Area and the spread of each unit from west to east, the middle 80% of its cell area.
source flow/units.tcl
set unit [cell_units $block]
set spans [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $unit $id] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  dict lappend spans [dict get $unit $id] [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $area]
}
puts [format "%-18s %6s %9s %7s %7s %7s" unit cells area_um2 x10 x50 x90]
foreach name [lsort [dict keys $spans]] {
  set cells [lsort -real -index 0 [dict get $spans $name]]
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [lindex $cell 1]}]
  }
  set marks {}
  set sum 0.0
  set wanted {0.1 0.5 0.9}
  foreach cell $cells {
    set sum [expr {$sum + [lindex $cell 1]}]
    while {[llength $wanted] && $sum >= [lindex $wanted 0] * $area} {
      lappend marks [lindex $cell 0]
      set wanted [lrange $wanted 1 end]
    }
  }
  puts [format "unit %-18s %6d %9.1f %7.1f %7.1f %7.1f" $name [llength $cells] $area {*}$marks]
}

# global route
# The flow's layers and adjustment, without pin access, and congestion is allowed so that the overflow is seen.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $::env(CONGESTION) -verbose
set macros [get_cells g_chresp*]
foreach {side direction} {read output write input} {
  set pins [get_pins -of_objects $macros -filter "direction == $direction"]
  set nets [get_nets -of_objects $pins]
  set file $::env(CONGESTION).$side
  report_wire_length -net $nets -global_route -file $file
  set length 0.0
  set count 0
  set lines [open $file]
  foreach line [split [read $lines] "\n"] {
    set net [$block findNet [lindex $line 1]]
    if {[lindex $line 0] eq "grt:" && ($net eq "NULL" || [$net getSigType] ne "CLOCK")} {
      set length [expr {$length + [lindex $line 2]}]
      incr count
    }
  }
  close $lines
  puts [format "figure chresp_%s_routed_um %.0f (%d nets)" $side $length $count]
}
