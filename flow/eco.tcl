# Hold and slew repair on the routed block, up to a placed database whose changed nets have no wires

set database $::env(BUILD)/8_route.odb
source flow/eco_timing.tcl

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

report_violations before $corners

set routed [dict create]
foreach net [signal_nets $block] {
  dict set routed [$net getName] [list [net_pins $net] [wire_checksum $net]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
}

# repair
# The resizer sizes the nets that it builds on placement estimates. On run 20's routed block the extracted slew
# was 17% above that estimate at the median pin over 200 ps, and 11% to 48% above it at the 30 pins over the
# limit, so slew gets 20% of margin.
# Hold gets 8 ps. Routing the changed nets took 6.6 ps at FF from an endpoint whose own nets it left alone
# (run 21, wd_in[254] of a channel-response SRAM, +5.27 to -1.37 ps, through coupling to rerouted neighbours),
# which a 5 ps margin could not cover. The extracted slacks of untouched paths are exact, so the margin only
# has to cover that loss.
repair_design -slew_margin 20
repair_timing -hold -hold_margin 8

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
# Only new and resized cells may move, so every cell that kept its place and width is locked meanwhile. The
# moving cells keep two sites clear on each side, so that no new cell abuts an old one. The router picks a
# cell's access points together with those of the cells that abut it, and an old cell's routed wires must keep
# landing on the points that they were routed to.
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend moving $inst
    dict set placed $name [list [$inst getLocation]]
  }
}
foreach inst $moving {
  dpl::set_padding_inst $inst 2 2
}
detailed_placement
foreach inst $moving {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
set displacement 0
foreach inst $moving {
  lassign [lindex [dict get $placed [$inst getName]] 0] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$distance > 0} {
    incr moved
  }
  set displacement [expr {max($displacement, $distance)}]
}
puts [format "eco: %d new or resized cells, %d moved by legalization, %.2f um at most" [llength $moving] $moved \
  [expr {$displacement / double([$block getDbUnitsPerMicron])}]]

# changed nets
# A net is changed when one of its pins is new, gone, moved or on another cell. The resizer has already
# removed the wires of the nets on every cell that it changed (run 17 lost 640 that way), so the stage
# destroys the rest.
set changed [dict create]
set created 0
set stripped 0
set destroyed 0
foreach net [signal_nets $block] {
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
  } elseif {[dict exists $routed $name] && [lindex [dict get $routed $name] 1] != 0} {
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

global_route -end_incremental -congestion_report_file $build/8_eco_congestion.rpt

# untouched nets
# The end of the incremental session destroys the wires of every net that the resizer marked, even one whose
# pins are the same again, as _012135_ on run 21 (hold13217/A). Such a net is routed again as a changed net and
# named here. Any other difference from the routed wires stops the stage.
set dropped {}
set lost {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $changed $name] || [wire_checksum $net] == [lindex [dict get $routed $name] 1]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend dropped $name
    dict set changed $name 1
  } else {
    lappend lost $name
  }
}
puts "eco: [llength $dropped] nets with the same pins lost their wires in global routing ([join $dropped])"
if {[llength $lost]} {
  puts "eco: untouched nets with other wires than routed: [llength $lost] ([lrange $lost 0 4])"
  exit 1
}

# pin access
# Pin access is computed once here and kept in the database, so that the routing session, and any second
# attempt at it, skips the six minutes that it takes on 4 threads.
pin_access

# hand-off to routing
# The routing session reads the changed nets and every other net's wire checksum from this list.
set list [open $build/8_eco_nets.txt w]
foreach net [signal_nets $block] {
  set name [$net getName]
  puts $list [list $name [dict exists $changed $name] [wire_checksum $net]]
}
close $list

global_connect
write_db $build/8_eco_place.odb
