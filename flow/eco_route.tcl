# Detailed routing of the ECO's changed nets, then timing on a new extraction

set database $::env(BUILD)/8_eco_place.odb
source flow/eco_timing.tcl
set block [ord::get_db_block]

# route stage's violations
# The database still holds the route stage's last markers (category DRC). Run 20 ends with 132 on the clock
# trunk's double-width wires (runs/signoff.rst), which no ECO removes, so the stage passes when the router ends
# with no more violations than the route stage left, not with none.
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  puts "eco: the database has no markers from the route stage to compare with"
  exit 1
}
set route_violations [$category getMarkerCount]

set changed [dict create]
set checksums [dict create]
set list [open $build/8_eco_nets.txt]
while {[gets $list line] >= 0} {
  lassign $line name is_changed checksum
  dict set checksums $name $checksum
  if {$is_changed} {
    dict set changed $name 1
  }
}
close $list

# detailed routing
# The router is stepped by hand, so that it works on the changed nets only and stops as soon as it is back at
# the route stage's count. Every pass rips up only nets without routing (ripup mode 3, incremental), so a net
# that kept its wires is never rerouted. The first pass covers the die in tiles of 7 by 7 gcells and routes the
# changed nets from their guides. It must start at offset 0, since the tool indexes its gcell table by that
# offset. On runs 20 and 21 it stopped on DRT-1231 at an SDFHx1 pin whose M2 bar reaches a few nm into the next
# tile, and no retry got past that pin (runs/eco.rst), so the stage stops there and names the pin.
detailed_route -no_pin_access -single_step_dr -output_drc $build/8_eco_drc.rpt -verbose 1
if {[catch {drt::step_dr 7 0 3 8 0 8 0.95 3 1} error]} {
  puts "eco: first routing pass stopped: $error"
  exit 1
}

set passes 1
foreach offset {-2 -5 -1 -4 -3} {
  if {[drt::detailed_route_num_drvs] <= $route_violations} {
    break
  }
  drt::step_dr 7 $offset 8 8 32 16 0.95 3 0
  incr passes
}
drt::step_end
set violations [drt::detailed_route_num_drvs]
puts "eco: $passes routing passes"

set unrouted {}
set rerouted {}
foreach net [signal_nets $block] {
  set name [$net getName]
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  } elseif {![dict exists $changed $name] && [wire_checksum $net] != [dict get $checksums $name]} {
    lappend rerouted $name
  }
}
puts "eco: router violations $violations against $route_violations after the route stage"
puts "eco: [dict size $changed] changed nets routed, [llength $unrouted] nets without wires,\
  [llength $rerouted] untouched nets rerouted ([lrange $rerouted 0 4])"
if {$violations > $route_violations || [llength $unrouted]} {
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
