# Spares and wires of the metal change for its picture: DATABASE=FILE USED=FILE NETS=FILE MOVED=FILE DUMP=FILE

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}

proc listed {file} {
  set lines {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

# used spares and their clusters
set used [dict create]
foreach line [lrange [listed $::env(USED)] 1 end] {
  lassign [split $line \t] spare cluster
  dict set used $spare $cluster
}
set clusters [lsort -unique [dict values $used]]
puts "used spares [dict size $used] in clusters [join $clusters {, }]"

set out [open $::env(DUMP) w]
puts $out "die\t[join [microns [$block getDieArea]] \t]"
puts $out "core\t[join [microns [$block getCoreArea]] \t]"

# macros and spares
set found 0
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro\t$name\t[[$inst getMaster] getName]\t[join [microns [$inst getBBox]] \t]"
    continue
  }
  if {![regexp {^spare_cell_([0-9]+)_} $name -> cluster] || $cluster ni $clusters} {
    continue
  }
  if {[dict exists $used $name]} {
    puts $out "used\t$name\t$cluster\t[join [microns [$inst getBBox]] \t]"
    incr found
  } else {
    puts $out "free\t$name\t$cluster\t[join [microns [$inst getBBox]] \t]"
    incr free
  }
}
if {$found != [dict size $used]} {
  error "[expr {[dict size $used] - $found}] used spares are not in $::env(DATABASE)"
}

# wires of the changed nets and of the old nets that the routing moved
# The Tcl API has no dbWireShapeItr, so the shapes come from the path iterator.
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set changed [listed $::env(NETS)]
set moved [listed $::env(MOVED)]
set shapes 0
foreach name [concat $changed $moved] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in $::env(DATABASE)"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $name has no wire"
  }
  if {$name in $moved} {
    set status moved
  } elseif {[string match eco_* $name]} {
    set status new
  } else {
    set status existing
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      set layer [[odb::dbWirePathShape_layer_get $shape] getName]
      set type [expr {[$box isVia] ? "via" : "wire"}]
      puts $out "$type\t$name\t$status\t$layer\t[join [microns $box] \t]"
      incr shapes
    }
  }
}
close $out
puts "written $found used and $free free spares, [llength $changed] changed and [llength $moved] moved nets with $shapes shapes to $::env(DUMP)"
