# Unit of every cell, from the RTL path of the registers around it

# Registers, clock gates and macros keep their RTL path, so their unit is the first part of the name
# (g_corr[2], u_cophase). The tree builders name their own cells, and those stay out of every unit.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_[a-z_]+\[[0-9]+\]|u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(core|adc|bus)_(root|level|leaf|macro_leaf|port_leaf|port_branch|drive|repeater)|^clk_\w+_controller_delay|^clk_scan_far|^scan_(enable|in_buffer|out_buffer)|^\w+_buffer[0-9]+$} $name]} {
    return tree
  }
  return ""
}

# Unnamed cells take the unit of the nearest named register or clock gate, counted in cells along signal nets,
# and the most common unit among those equally near. The walk never passes a named cell or a macro, and starts
# from no macro, so the logic around an SRAM goes with the registers that it serves. Clock, supply and
# scan-enable nets and nets of more than 24 pins are left out, because a broadcast (reset, configuration, code
# tap) would give its whole fanout the unit of its source.
proc usable {net} {
  global usable_nets
  set id [$net getId]
  if {![dict exists $usable_nets $id]} {
    set ok [expr {[$net getSigType] ni {CLOCK POWER GROUND} && [$net getITermCount] <= 24
      && ![regexp {^(scan_en|test_mode|scan_enable)} [$net getName]]}]
    dict set usable_nets $id $ok
  }
  return [dict get $usable_nets $id]
}

# Returns a dictionary from instance id to unit. Cells that the walk does not reach are left out.
proc cell_units {block} {
  global usable_nets
  set usable_nets [dict create]
  set unit [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name_unit [unit_of [$inst getName]]
    if {$name_unit ne ""} {
      dict set unit [$inst getId] $name_unit
      if {$name_unit ne "tree" && ![$master isBlock]} {
        lappend frontier $inst
      }
    }
  }
  puts "named cells [dict size $unit]"

  set depth 0
  while {[llength $frontier]} {
    set votes [dict create]
    set reached [dict create]
    foreach inst $frontier {
      set source [dict get $unit [$inst getId]]
      set seen [dict create]
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![usable $net]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set id [$neighbour getId]
          if {[dict exists $unit $id] || [dict exists $seen $id]} {
            continue
          }
          dict set seen $id 1
          dict set reached $id $neighbour
          dict lappend votes $id $source
        }
      }
    }

    set frontier {}
    dict for {id neighbour} $reached {
      set count [dict create]
      foreach source [dict get $votes $id] {
        dict incr count $source
      }
      dict set unit $id [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
      lappend frontier $neighbour
    }
    incr depth
    puts "walk step $depth: [llength $frontier] cells"
  }
  return $unit
}
