# Cells that the ECO changed, for its picture: DATABASE=FILE FROZEN_DATABASE=FILE CHANGES=FILE

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}

# Fillers and taps are left out of both sides, because the filler pass names and places its own cells afresh.
proc filler {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# frozen placement
set frozen [odb::dbDatabase_create]
odb::read_db $frozen $::env(FROZEN_DATABASE)
set dbu [[$frozen getTech] getDbUnitsPerMicron]
set placed [dict create]
foreach inst [[[$frozen getChip] getBlock] getInsts] {
  if {[filler $inst]} {
    continue
  }
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] [microns [$inst getBBox]]]
}
odb::dbDatabase_destroy $frozen
puts "frozen database: [dict size $placed] cells"

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(CHANGES) w]
puts $out "die\t[join [microns [$block getDieArea]] \t]"

# changed cells by kind
# A new cell counts as a register when its name keeps an RTL path (u_...) and its master is a flop. A hold buffer
# on a net of the change is named antenna_eco_..._hold_..., and it counts as a repair buffer, not a gate.
set counts [dict create]
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[filler $inst]} {
    continue
  }
  set name [$inst getName]
  set box [microns [$inst getBBox]]
  set label [string map {\\ ""} $name]
  if {[$master isBlock]} {
    puts $out "macro\t$label\t[$master getName]\t[join $box \t]"
    dict unset placed $name
    continue
  }

  if {![dict exists $placed $name]} {
    if {[string match u_* $name] && [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
      set kind register
    } elseif {[string match antenna_eco_* $name] && ![string match *_hold_* $name]} {
      set kind gate
    } else {
      set kind repair
    }
    set before [list - - - - -]
  } else {
    lassign [dict get $placed $name] frozen_master frozen_orient frozen_box
    dict unset placed $name
    if {$frozen_master ne [$master getName]} {
      set kind resized
    } elseif {$frozen_box ne $box || $frozen_orient ne [$inst getOrient]} {
      set kind moved
    } else {
      puts $out "cell\t[join $box \t]"
      incr kept
      continue
    }
    set before [list $frozen_master {*}$frozen_box]
  }
  puts $out "change\t$label\t$kind\t[$master getName]\t[join $box \t]\t[join $before \t]"
  dict incr counts $kind
}

# cells that the ECO removed
dict for {name before} $placed {
  lassign $before frozen_master frozen_orient frozen_box
  puts $out "change\t[string map {\\ ""} $name]\tremoved\t-\t[join $frozen_box \t]\t$frozen_master\t[join $frozen_box \t]"
  dict incr counts removed
}
close $out

puts "unchanged cells: $kept"
dict for {kind count} $counts {
  puts [format "%-9s %6d" $kind $count]
}
puts "changes written to $::env(CHANGES)"
