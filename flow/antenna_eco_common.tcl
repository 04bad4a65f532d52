# Routed state of the frozen design, shared by the antenna enable's sessions

source flow/nets.tcl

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

# nets that are new, or whose pins are not those of the routed database
proc changed_nets {block snapshot} {
  set routed [dict create]
  set file [open $snapshot]
  while {[gets $file line] >= 0} {
    dict set routed [lindex $line 0] [lindex $line 1]
  }
  close $file
  set changed [dict create]
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $routed $name] || [net_pins $net] ne [dict get $routed $name]} {
      dict set changed $name 1
    }
  }
  return $changed
}

proc read_untouched_parasitics {block build corners} {
  set changed [changed_nets $block $build/8_eco_routed.txt]
  set list [open $build/8_eco_changed.txt w]
  puts $list [join [dict keys $changed] "\n"]
  close $list
  exec python3 flow/spef_without.py $build/8_route.spef $build/8_eco_changed.txt $build/8_eco_untouched.spef >@ stdout
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/8_eco_untouched.spef
  }
  return $changed
}
