# Global routing of an edit's changed nets after its cone repair, and the hand-off to flow/eco_route.tcl

set database $::env(BUILD)/8_eco_repair.odb
source flow/eco_timing.tcl
set block [ord::get_db_block]

set routed [dict create]
set record [open $build/8_eco_routed.txt]
while {[gets $record line] >= 0} {
  dict set routed [lindex $line 0] [lrange $line 1 2]
}
close $record

# changed nets
# The edit and the repair ran in other sessions, so an incremental global routing here would not see the nets
# that they made (antenna enable on release 1.3: its 416 new nets came out without guides). Each changed net
# loses its wires, and global routing then runs on the whole block, which rewrites guides only. The wires of
# every other net stay as routed.
set changed [changed_nets $block $build/8_eco_routed.txt]
set created 0
set destroyed 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {![dict exists $routed $name]} {
    incr created
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set removed 0
dict for {name state} $routed {
  if {[$block findNet $name] eq "NULL"} {
    incr removed
  }
}
puts "eco wires: [dict size $changed] nets changed ($created new), $removed removed, wires destroyed on $destroyed"

global_route -congestion_iterations 50 -congestion_report_file $build/8_eco_congestion.rpt

# untouched nets
# A net whose pins are the same must keep its routed wires. One that lost them in global routing is routed again
# and named, and any other difference stops the stage.
set dropped {}
set lost {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $changed $name] || [wire_checksum $net] == [lindex [dict get $routed $name] 1]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend dropped $name
    dict set changed $name 1
  } else {
    lappend lost $name
  }
}
puts "eco wires: [llength $dropped] nets with the same pins lost their wires in global routing ([join $dropped])"
if {[llength $lost]} {
  puts "eco wires: untouched nets with other wires than routed: [llength $lost] ([lrange $lost 0 4])"
  exit 1
}

# timing on the global routes of the changed nets
estimate_parasitics -global_routing
set list [open $build/8_eco_changed_nets.txt w]
puts $list [join [dict keys $changed] "\n"]
close $list
exec python3 flow/spef_without.py $build/8_route.spef $build/8_eco_changed_nets.txt $build/8_eco_untouched.spef \
  >@ stdout
foreach corner $corners {
  read_spef -corner $corner $build/8_eco_untouched.spef
}
report_violations global_route $corners

# hand-off
# Pin access is kept in the database, so that every routing attempt skips it.
pin_access
set list [open $build/8_eco_nets.txt w]
foreach net [signal_nets $block] {
  set name [$net getName]
  puts $list [list $name [dict exists $changed $name] [wire_checksum $net]]
}
close $list

global_connect
write_db $build/8_eco_place.odb
