# Wiring of a metal-only change put into the edited database, which then becomes the change's routed database

set work $::env(WORK)
read_db $work/metal_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc layer_named {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return $layer
}

# DEF's regular wiring, as flow/metal_wiring.py copies it: paths of points, vias and patches, each after NEW.
proc encode {net text} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set tokens [regexp -all -inline {\S+} $text]
  set x 0
  set y 0
  set index 0
  set start 1
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$start || $token eq "NEW"} {
      if {$token eq "NEW"} {
        incr index
      }
      $encoder newPath [layer_named [lindex $tokens $index]] ROUTED
      incr index
      set start 0
      continue
    }
    switch -- $token {
      ( {
        set close [lsearch -start $index $tokens )]
        set values [lrange $tokens $index+1 $close-1]
        if {[llength $values] ni {2 3}} {
          error "[$net getName]: point ([join $values])"
        }
        lassign $values point_x point_y extension
        if {$point_x ne "*"} {
          set x $point_x
        }
        if {$point_y ne "*"} {
          set y $point_y
        }
        $encoder addPoint $x $y {*}$extension
        set index [expr {$close + 1}]
      }
      RECT {
        lassign [lrange $tokens $index+2 $index+5] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      }
      default {
        set via [$::tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$::block findVia $token]
          if {$via eq "NULL"} {
            error "[$net getName]: unknown token or via $token"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
}

# Nets beside the change take the routing session's wiring too, which is their old wiring unless the router
# moved them.
set beside [dict create]
if {[file exists $work/metal_beside.txt]} {
  set list [open $work/metal_beside.txt]
  while {[gets $list name] >= 0} {
    set net [$block findNet $name]
    dict set beside $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $list
}

set count 0
set wiring [open $work/metal_wiring.txt]
while {[gets $wiring line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    puts "metal wires: $name is missing or still wired in the edited database"
    exit 1
  }
  set text [string trim [string range $line [string length $name] end]]
  if {$text ne ""} {
    encode $net $text
    incr count
  }
}
close $wiring
puts "metal wires: $count nets wired"

# design rules around the change
# A marker between a changed net and an old one puts the old net on the list of nets beside the change for the
# next routing attempt, and the session ends with status 2 without writing the database. Only old nets whose
# wires stay on M1 to M4 may join, so that M5 and above keep release 1.5's wires. Markers between old nets
# alone are release 1.5's.
set changed [dict create]
set box {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set list [open $work/metal_nets.txt]
while {[gets $list name] >= 0} {
  if {[string match #* $name]} {
    continue
  }
  dict set changed $name 1
}
close $list
foreach name [concat [dict keys $changed] [dict keys $beside]] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [expr {$box eq "" ? [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] : [list \
        [expr {min([lindex $box 0], [$shape xMin])}] [expr {min([lindex $box 1], [$shape yMin])}] \
        [expr {max([lindex $box 2], [$shape xMax])}] [expr {max([lindex $box 3], [$shape yMax])}]]}]
    }
  }
}
set margin [expr {[$tech getDbUnitsPerMicron] * 2}]
lassign $box x1 y1 x2 y2
drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  -output_file $work/metal_drc.rpt -marker_name metal
proc top_layer_of {net} {
  set top 0
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION]} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    }
  }
  return $top
}

# The report names each marker's nets, so it is read rather than the markers' sources.
set found 0
set old 0
set joining [dict create]
set report [open $work/metal_drc.rpt]
set nets {}
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string map {\\ {}} [string range $source 4 end]}]
    continue
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
      x1 y1 x2 y2 layer]} {
    continue
  }
  set ours 0
  foreach net $nets {
    if {[dict exists $changed $net] || [dict exists $beside $net]} {
      set ours 1
    }
  }
  if {!$ours} {
    incr old
    continue
  }
  puts "metal wires: marker on $layer at $x1 $y1 um, nets [join $nets]"
  incr found
  foreach net $nets {
    if {![dict exists $changed $net] && ![dict exists $beside $net]} {
      dict set joining $net 1
    }
  }
}
close $report
dict for {name _} $joining {
  set top [top_layer_of [$block findNet $name]]
  if {$top > 4} {
    puts "metal wires: $name is beside the change but has wires on M$top"
    exit 1
  }
}
set list [open $work/metal_beside.txt a]
foreach name [dict keys $joining] {
  puts $list $name
}
close $list
puts "metal wires: [dict size $joining] old nets join those beside the change"
puts "metal wires: $found markers on changed nets, $old between old nets only"
if {$found} {
  exit 2
}

write_db $work/8_eco.odb
