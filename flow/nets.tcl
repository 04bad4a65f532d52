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
