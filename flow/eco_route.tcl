# Detailed routing of the ECO's changed nets, then timing on a new extraction

set database $::env(BUILD)/8_eco_place.odb
source flow/eco_timing.tcl
set block [ord::get_db_block]

# route stage's violations
# The database still holds the route stage's last markers (category DRC). Run 20 ends with 132 on the clock
# trunk's double-width wires (run record "Whole sign-off runs", section Run 20), which no ECO removes, so the
# stage passes when the router ends with no more violations than the route stage left, not with none.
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

# nets added by earlier attempts
# An incremental pass can stop on DRT-1231 at the pin of a cell whose nets all kept their wires, or end with
# markers against old nets that it may not move. An attempt that ends so appends those nets to this list, with
# the cause, and exits with status 2. The next attempt starts again from the placed database and destroys their
# wires too, so that the router takes them afresh. They count as changed nets and are reported by name.
set extra_list $build/8_eco_extra_nets.txt
set extra [dict create]
if {[file exists $extra_list]} {
  set list [open $extra_list]
  while {[gets $list line] >= 0} {
    lassign $line name cause
    dict set extra $name $cause
  }
  close $list
}
set destroyed 0
dict for {name cause} $extra {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  dict set changed $name 1
}
puts "eco: wires destroyed on $destroyed of [dict size $extra] nets added by earlier attempts"

# detailed routing
# The router is stepped by hand, so that it works on the changed nets only and stops as soon as it is back at
# the route stage's count. Every pass rips up only nets without routing (ripup mode 3, incremental), so a net
# that kept its wires is never rerouted. The first pass covers the die in tiles of 7 by 7 gcells and routes the
# changed nets from their guides. It must start at offset 0, since the tool indexes its gcell table by that
# offset. A pass that has failed leaves the router unusable, so a retry needs a new session.
detailed_route -no_pin_access -single_step_dr -output_drc $build/8_eco_drc.rpt -verbose 1

# A pass that stops on DRT-1231 puts the nets of that pin's cell on the list for the next attempt.
proc routing_pass {label args} {
  global block changed extra_list
  utl::teeStringBegin
  set failed [catch {drt::step_dr {*}$args} error]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    puts "eco: $label routing pass stopped: $error"
    exit 1
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    puts "eco: $label routing pass stopped on DRT-1231 at $pin, which is on no cell"
    exit 1
  }
  set added {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
      lappend added [$net getName]
    }
  }
  if {![llength $added]} {
    puts "eco: $label routing pass stopped on DRT-1231 at $pin, whose nets are all rerouted already"
    exit 1
  }
  set list [open $extra_list a]
  foreach name $added {
    puts $list [list $name "DRT-1231 at $pin"]
  }
  close $list
  puts "eco: $label routing pass stopped on DRT-1231 at $pin, [llength $added] nets added for the next attempt\
    ([join $added])"
  exit 2
}

routing_pass first 7 0 3 8 0 8 0.95 3 1

set passes 1
foreach offset {-2 -5 -1 -4 -3} {
  if {[drt::detailed_route_num_drvs] <= $route_violations} {
    break
  }
  routing_pass incremental 7 $offset 8 8 32 16 0.95 3 0
  incr passes
}

# Incremental passes never rip up a routed net, so a marker between two changed nets stays. Passes that rip up
# the nets at each marker follow (ripup mode 0), as long as any are left (antenna enable on release 1.3: 50
# markers between its own nets after six incremental passes). An old net that they reroute is reported below.
foreach offset {0 -2 -5 -1 -4 -3} {
  if {[drt::detailed_route_num_drvs] <= $route_violations} {
    break
  }
  routing_pass ripup 7 $offset 8 8 32 16 0.95 0 0
  incr passes
}
drt::step_end
set violations [drt::detailed_route_num_drvs]
puts "eco: $passes routing passes"

# markers left
# A marker that stays between a new net and an old one can only clear if the old net moves, and an incremental
# pass never moves it. Its old nets go on the list for the next attempt, as after DRT-1231.
if {$violations > $route_violations} {
  set markers {}
  set report [open $build/8_eco_drc.rpt]
  while {[gets $report line] >= 0} {
    regexp {violation type: (.*)} $line -> type
    if {[regexp {srcs: (.*)} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)} $source -> name] && [$block findNet $name] ne "NULL"} {
          lappend nets $name
        }
      }
      lappend markers [list [string trim $type] $nets]
    }
  }
  close $report

  set added {}
  foreach marker $markers {
    lassign $marker type nets
    set old {}
    set new 0
    foreach name $nets {
      if {[dict exists $changed $name]} {
        incr new
      } else {
        lappend old $name
      }
    }
    if {!$new} {
      continue
    }
    foreach name [lsort -unique $old] {
      if {$name ni $added} {
        lappend added $name
        set reason($name) "$type marker"
      }
    }
  }
  puts "eco: router violations $violations against $route_violations after the route stage"
  if {![llength $added]} {
    puts "eco: routing failed, no marker left has an old net beside a changed one"
    exit 1
  }
  set list [open $extra_list a]
  foreach name $added {
    puts $list [list $name $reason($name)]
  }
  close $list
  puts "eco: [llength $added] untouched nets at markers added for the next attempt ([join $added])"
  exit 2
}

# untouched nets
# The router writes every net back, and some come back encoded in another order. A net whose encoding changed
# is therefore compared by its shapes with the placed database, and counts as rerouted only if they differ.
proc wire_geometry {net} {
  set regions [dict create]
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $regions $vias]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend vias [list [$via getName] [$shape xMin] [$shape yMin]]
      } else {
        set layer [[$shape getTechLayer] getName]
        set rect [odb::newSetFromRect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[dict exists $regions $layer]} {
          set rect [odb::orSet [dict get $regions $layer] $rect]
        }
        dict set regions $layer $rect
      }
    }
  }
  return [list $regions [lsort $vias]]
}

proc same_geometry {net reference} {
  lassign [wire_geometry $net] regions vias
  lassign [wire_geometry $reference] reference_regions reference_vias
  if {$vias ne $reference_vias || [lsort [dict keys $regions]] ne [lsort [dict keys $reference_regions]]} {
    return 0
  }
  dict for {layer region} $regions {
    set reference_region [dict get $reference_regions $layer]
    if {[llength [odb::getPolygons [odb::subtractSet $region $reference_region]]] ||
        [llength [odb::getPolygons [odb::subtractSet $reference_region $region]]]} {
      return 0
    }
  }
  return 1
}

set placed [odb::dbDatabase_create]
odb::read_db $placed $database
set placed_block [[$placed getChip] getBlock]

set unrouted {}
set rerouted {}
set reencoded 0
foreach net [signal_nets $block] {
  set name [$net getName]
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  } elseif {![dict exists $changed $name] && [wire_checksum $net] != [dict get $checksums $name]} {
    if {[same_geometry $net [$placed_block findNet $name]]} {
      incr reencoded
    } else {
      lappend rerouted $name
    }
  }
}
puts "eco: router violations $violations against $route_violations after the route stage"
puts "eco: [dict size $changed] changed nets routed, [llength $unrouted] nets without wires,\
  [llength $rerouted] untouched nets rerouted ([join $rerouted]), $reencoded with the same shapes in another order"
puts "eco: [dict size $extra] nets rerouted on purpose after earlier attempts:"
dict for {name cause} $extra {
  puts "eco:   $name ($cause)"
}
if {[llength $unrouted]} {
  puts "eco: routing failed ([lrange $unrouted 0 4])"
  exit 1
}

global_connect
write_db $build/8_eco_routed.odb

# timing on the new extraction
# The database is already written, so extraction may rewrite the wires in this session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/8_eco.spef
}

# closing check
# Rerouted neighbours change the coupling of paths that the repair timed as untouched, so the routed result
# is timed again and becomes 8_eco.odb only without a violation. Otherwise it stays as 8_eco_routed.odb.
set violations [report_violations after $corners]
if {$violations} {
  puts "eco: $violations violations after routing, 8_eco.odb not written"
  exit 1
}
file rename -force $build/8_eco_routed.odb $build/8_eco.odb
