# Hold and slew ECO on the routed block, with only the changed nets routed again

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

# slow, typical and fast corners
# Sign-off times hold at TT as well, so a typical corner joins the two of flow/setup.tcl here.
set corners {slow typical fast}
define_corners {*}$corners
foreach {corner process} {slow SS typical TT fast FF} {
  foreach vt {L R SL} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $build/lib/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_256x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $build/8_route.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
source flow/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# extracted parasitics
# The resizer crashes on every cell change unless a global-routing session is open. Within the session it
# estimates the nets that it changes from placement, while every other net keeps its extraction from
# flow/extract.tcl.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/8_route.spef
}

# routed state
set block [ord::get_db_block]

proc routed_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shape ""
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    append shape [$wire getOpcode $i] . [$wire getData $i] " "
  }
  return $shape
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc hold_endpoints {corners} {
  set pins {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1] {
      if {[get_property $path slack] < 0} {
        lappend pins [get_full_name [get_property $path endpoint]]
      }
    }
  }
  return [lsort -unique $pins]
}

proc report_violations {stage corners} {
  foreach corner $corners {
    foreach {check delay} {hold min setup max} {
      set worst {}
      set count 0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 \
          -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < 0} {
          incr count
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] \
          slack]
      }
      puts [format "eco %s: %s %s worst %.1f ps, %d endpoints below zero" $stage $check $corner $worst $count]
    }
  }
  puts [format "eco %s: %d slew and %d capacitance violations" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

report_violations before $corners

set routed [dict create]
foreach net [routed_nets $block] {
  dict set routed [$net getName] [list [net_pins $net] [wire_shape $net]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
}

# repair
# The resizer sizes the nets that it builds on placement estimates. On run 20's routed block the extracted slew
# was 17% above that estimate at the median pin over 200 ps, and 11% to 48% above it at the 30 pins over the
# limit, so slew gets 20% of margin. Hold keeps 5 ps for the same reason.
repair_design -slew_margin 20
repair_timing -hold -hold_margin 5

# Endpoints that repair_timing leaves (RSZ-0064) get a buffer in front of the flop.
set leftover 0
for {set round 0} {$round < 3} {incr round} {
  set endpoints [hold_endpoints $corners]
  if {![llength $endpoints]} {
    break
  }
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      continue
    }
    incr leftover
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold_buffer_$leftover \
      -net_name eco_hold_net_$leftover
  }
}
puts "eco: $leftover buffers in front of endpoints that repair_timing left"

# legalization
# Only new and resized cells may move, so every cell that kept its place and width is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
      [dict get $placed $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# changed nets
# A net is changed when one of its pins is new, gone, moved or on another cell. The resizer has already
# removed the wires of the nets on every cell that it changed (run 17 lost 640 that way), so the stage
# destroys the rest and then checks that every other net still has its wires exactly as routed.
set changed [dict create]
set created 0
set stripped 0
set destroyed 0
foreach net [routed_nets $block] {
  set name [$net getName]
  if {![dict exists $routed $name]} {
    incr created
    dict set changed $name 1
  } elseif {[net_pins $net] ne [lindex [dict get $routed $name] 0]} {
    dict set changed $name 1
  } else {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  } elseif {[dict exists $routed $name] && [lindex [dict get $routed $name] 1] ne ""} {
    incr stripped
  }
}
set removed 0
dict for {name state} $routed {
  if {[$block findNet $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [dict size $changed] nets changed ($created new), $removed removed"
puts "eco: wires destroyed on $destroyed changed nets, already removed by the resizer on $stripped"

set lost {}
foreach net [routed_nets $block] {
  set name [$net getName]
  if {![dict exists $changed $name] && [wire_shape $net] ne [lindex [dict get $routed $name] 1]} {
    lappend lost $name
  }
}
if {[llength $lost]} {
  puts "eco: untouched nets without their routed wires: [llength $lost] ([lrange $lost 0 4])"
  exit 1
}

# incremental routing
global_route -end_incremental -congestion_report_file $build/8_eco_congestion.rpt

# A pin can lose its access point to a new neighbour, and the router then stops on a net that the ECO never
# touched (DRT-1231). That net's wires are destroyed as well, and the router runs again, twice at most.
set reopened {}
for {set attempt 0} {$attempt < 3} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route -output_drc $build/8_eco_drc.rpt -droute_end_iter 64 \
      -verbose 1]}]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)} $route_log]
  if {![llength $pins] || $attempt == 2} {
    puts "eco: detailed routing stopped"
    exit 1
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: no net on $pin"
      exit 1
    }
    set net [$iterm getNet]
    dict set changed [$net getName] 1
    lappend reopened [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {[llength $reopened]} {
  puts "eco: wires destroyed on [llength $reopened] more nets after DRT-1231 ([lrange $reopened 0 4])"
}
set violations [drt::detailed_route_num_drvs]

set unrouted {}
set rerouted 0
foreach net [routed_nets $block] {
  set name [$net getName]
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  } elseif {![dict exists $changed $name] && [wire_shape $net] ne [lindex [dict get $routed $name] 1]} {
    incr rerouted
  }
}
puts "eco: router violations $violations, nets without wires [llength $unrouted], untouched nets that the\
  router rerouted $rerouted"
if {$violations || [llength $unrouted]} {
  puts "eco: routing failed ([lrange $unrouted 0 4])"
  exit 1
}

global_connect
write_db $build/8_eco.odb

# timing on the new extraction
# The database is already written, so extraction may rewrite the wires in this session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/8_eco.spef
}
report_violations after $corners
