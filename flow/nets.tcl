# Signal nets and their wires, as the ECO sessions compare them

# A wire is compared by a checksum of its opcodes and data.
proc wire_checksum {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape ""
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    append shape [$wire getOpcode $i] . [$wire getData $i] " "
  }
  return [zlib crc32 $shape]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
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

# record of the routed block before an edit, one net a line: name, pins, wire checksum
proc record_nets {block path} {
  set record [open $path w]
  foreach net [signal_nets $block] {
    puts $record [list [$net getName] [net_pins $net] [wire_checksum $net]]
  }
  close $record
}

# nets that are new, or whose pins are not those of the record
proc changed_nets {block path} {
  set routed [dict create]
  set record [open $path]
  while {[gets $record line] >= 0} {
    dict set routed [lindex $line 0] [lindex $line 1]
  }
  close $record
  set changed [dict create]
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $routed $name] || [net_pins $net] ne [dict get $routed $name]} {
      dict set changed $name 1
    }
  }
  return $changed
}
