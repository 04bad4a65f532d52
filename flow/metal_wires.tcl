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

write_db $work/8_eco.odb
