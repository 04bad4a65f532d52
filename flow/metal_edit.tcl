# Release 1.6 on release 1.5's final database: STATUS[4] RESULT_FULL and ID revision 3, built from spare cells

set work $::env(WORK)
read_db $::env(START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# highest routing layer of a net's wires
proc top_layer_of {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION]} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $top
}

# traced functions
# scripts/eco_trace.py's table gives every net of release 1.5 that carries a function of the change, in both
# polarities and through buffers. A function is taken from the copy nearest to the gate that reads it whose
# wires stay on M1 to M4, so that rerouting it leaves M5 and above alone; without such a copy, the nearest.
set traced [dict create]
set table [open $::env(TRACE)/nets.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] function name polarity driver x y confirmed
  if {[string match exhaustive* $confirmed] || [string match register* $confirmed]} {
    dict lappend traced "$function $polarity" $name
  }
}
close $table

# Products of the AHB inputs come from the table of every small net's full truth table.
set table [open $::env(TRACE)/cubes.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name polarity product
  dict lappend traced "$product $polarity" $name
}
close $table

dict for {key names} $traced {
  dict set traced $key [lmap name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "metal edit: traced net $name is not in the database"
      exit 1
    }
    set net
  }]
}

set widened {}

proc traced_net {function polarity near} {
  if {![dict exists $::traced "$function $polarity"]} {
    puts "metal edit: no traced net carries $function ($polarity)"
    exit 1
  }
  set best NULL
  set best_low NULL
  foreach net [dict get $::traced "$function $polarity"] {
    set point [centre_of [[driver_of $net] getInst]]
    set reach [distance $point $near]
    if {$best eq "NULL" || $reach < [lindex $best 1]} {
      set best [list $net $reach]
    }
    if {[top_layer_of $net] <= 4 && ($best_low eq "NULL" || $reach < [lindex $best_low 1])} {
      set best_low [list $net $reach]
    }
  }
  if {$best_low ne "NULL"} {
    return [lindex $best_low 0]
  }
  set net [lindex $best 0]
  lappend ::widened [$net getName]
  puts "metal edit: every copy of $function ($polarity) has wires above M4; [$net getName] is taken"
  return $net
}

# spare cells
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_cell_(\d+)_(.+)_(\d+)$} [$inst getName] -> cluster kind number]} {
    dict lappend clusters $cluster [list $kind $inst]
  }
}
set taken [dict create]

proc cluster_centre {cluster} {
  set x 0
  set y 0
  set members [dict get $::clusters $cluster]
  foreach member $members {
    lassign [centre_of [lindex $member 1]] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc free_count {cluster kind} {
  set count 0
  foreach member [dict get $::clusters $cluster] {
    lassign $member member_kind inst
    if {$member_kind eq $kind && ![dict exists $::taken [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# nearest cluster to a point that holds the kinds and numbers asked for and keeps one more of each free
# The floorplan check measures reach kind by kind to free spares, so a cluster that gave away its last AOI22,
# say, would leave its neighbourhood further from the next change.
proc nearest_cluster {near needs} {
  set best {}
  dict for {cluster members} $::clusters {
    set enough 1
    dict for {kind count} $needs {
      if {[free_count $cluster $kind] <= $count} {
        set enough 0
      }
    }
    if {$enough} {
      set reach [distance [cluster_centre $cluster] $near]
      if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $cluster $reach]
      }
    }
  }
  if {$best eq ""} {
    puts "metal edit: no cluster holds $needs"
    exit 1
  }
  return [lindex $best 0]
}

proc take {cluster kind function} {
  set members [lmap member [dict get $::clusters $cluster] {list {*}$member [[lindex $member 1] getName]}]
  foreach member [lsort -dictionary -index 2 $members] {
    lassign $member member_kind inst
    if {$member_kind eq $kind && ![dict exists $::taken [$inst getName]]} {
      dict set ::taken [$inst getName] [list $cluster $function]
      return $inst
    }
  }
  error "cluster $cluster has no free $kind"
}

# connections
# Every net whose pins change loses its wires here and is routed again by flow/metal_route.tcl.
set changed [dict create]
set rows {}
set untouchable [dict create]
set new_count 0

proc new_net {name} {
  incr ::new_count
  return [odb::dbNet_create $::block $name]
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    if {[$old isDoNotTouch]} {
      dict set ::untouchable [$old getName] $old
      $old setDoNotTouch 0
    }
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
  dict set ::changed [$net getName] $net
  if {[string match spare_cell_* [$inst getName]]} {
    lappend ::rows [list [$inst getName] [lindex [dict get $::taken [$inst getName]] 0] $pin [$net getName]]
  }
}

proc gate {cluster kind function inputs output} {
  set inst [take $cluster $kind $function]
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  hook $inst [lindex $output 0] [lindex $output 1]
  return $inst
}

# flop whose D the change drives; its clock, scan enable and chain stay as they are
proc flop {cluster kind function} {
  set inst [take $cluster $kind $function]
  set qn [[$inst findITerm QN] getNet]
  lappend ::rows [list [$inst getName] $cluster QN [$qn getName]]
  dict set ::changed [$qn getName] $qn
  return $inst
}

proc register {name} {
  foreach inst [$::block getInsts] {
    if {[string match $name [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  puts "metal edit: no register $name"
  exit 1
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# snapshot bit
# The clk_core spare nearest to the detector's spare_valid register holds the snapshot. Its hold is an AO22
# of the capture enable in both polarities with spare_valid's QN and its own QN, which gives the complement of
# the next value, and an inverter. An AOI22 would save the inverter, but a cluster holds only one.
set full [register {u_detect.spare_valid$*}]
set full_qn [pin_net $full QN]
set snapshot_cluster [nearest_cluster [centre_of $full] {core_flop 1 inverter 2 mux 1}]
set snapshot [flop $snapshot_cluster core_flop snapshot]
set snapshot_qn [pin_net $snapshot QN]
set snapshot_centre [cluster_centre $snapshot_cluster]
set capture [traced_net status_capture true $snapshot_centre]
set capture_low [new_net eco_status_capture_n]
gate $snapshot_cluster inverter "capture enable, low" [list A $capture] [list Y $capture_low]
set snapshot_hold_low [new_net eco_result_full_snapshot_hold_n]
gate $snapshot_cluster mux "snapshot hold, low" [list A1 $capture A2 $full_qn B1 $capture_low B2 $snapshot_qn] \
  [list Y $snapshot_hold_low]
set snapshot_next [new_net eco_result_full_snapshot_next]
gate $snapshot_cluster inverter "snapshot hold" [list A $snapshot_hold_low] [list Y $snapshot_next]
hook $snapshot D $snapshot_next

# status register bit
# Only the register file's cluster has hclk spares. Its hold is an AO22 of the arrival enable in both
# polarities with the two QNs, which gives the complement of the next value, and a NOR2 with the handshake
# reset clears it.
set status_cluster [nearest_cluster [centre_of [register {u_regs.status_registers\[196\]$*}]] \
  {bus_flop 1 inverter 2 mux 1 nor 1}]
set status [flop $status_cluster bus_flop status]
set status_qn [pin_net $status QN]
set status_centre [cluster_centre $status_cluster]
set arrival_low [traced_net status_arrival inverted $status_centre]
set arrival [new_net eco_status_arrival]
gate $status_cluster inverter "arrival enable" [list A $arrival_low] [list Y $arrival]
set status_hold_low [new_net eco_result_full_hold_n]
gate $status_cluster mux "status hold, low" [list A1 $arrival A2 $snapshot_qn B1 $arrival_low B2 $status_qn] \
  [list Y $status_hold_low]
set reset_low [traced_net handshake_reset inverted $status_centre]
set reset [new_net eco_handshake_reset]
gate $status_cluster inverter "handshake reset" [list A $reset_low] [list Y $reset]
set status_next [new_net eco_result_full_status_next]
gate $status_cluster nor "status clear" [list A $reset B $status_hold_low] [list Y $status_next]
hook $status D $status_next

# read decodes
# The read load, the ID decode and the parts of the STATUS decode come from the address phase's logic at the AHB
# pins, so the decode gates go to the cluster nearest to them. haddr[11:4] == 0 is a net of its own, but on M5
# and M6, so it is made again from haddr[4] and haddr[11:5] == 0.
set read_id [register {u_regs.hrdata\[0\]$*}]
set read_full [register {u_regs.hrdata\[4\]$*}]
set decode_anchor [centre_of [[driver_of [lindex [dict get $traced "word_id true"] 0]] getInst]]
set decode_cluster [nearest_cluster $decode_anchor {nand 2 nor 1}]
set decode_centre [cluster_centre $decode_cluster]
set load [traced_net read_load true $decode_centre]
set word_id [traced_net word_id true $decode_centre]
set id_read_low [new_net eco_id_read_n]
gate $decode_cluster nand "ID read, low" [list A $load B $word_id] [list Y $id_read_low]
set upper_nonzero [traced_net "~haddr\[10\] & ~haddr\[11\] & ~haddr\[5\] & ~haddr\[6\] & ~haddr\[7\] & ~haddr\[8\] &\
  ~haddr\[9\]" inverted $decode_centre]
set address_4 [traced_net "haddr\[4\]" true $decode_centre]
set upper_zero [new_net eco_haddr_upper_zero]
gate $decode_cluster nor "haddr\[11:4\] zero" [list A $upper_nonzero B $address_4] [list Y $upper_zero]
set word_status [traced_net haddr_3_2_is_2 true $decode_centre]
set status_word_low [new_net eco_status_word_n]
gate $decode_cluster nand "STATUS word, low" [list A $upper_zero B $word_status] [list Y $status_word_low]

# hrdata terms
# Both D functions are hresetn & (load ? read data : hold). hrdata[0]'s OA21 takes the new term on its hold
# input (A2), which the read load already gates off, so load & ID joins it there. hrdata[4]'s OA211 passes A2
# only while the load is high, so STATUS & RESULT_FULL joins it on A2 without the load.
set read_anchor [centre_of $read_id]
set read_cluster [nearest_cluster $read_anchor {inverter 2 nand 1 nor 2}]
set id_driver [[driver_of [pin_net $read_id D]] getInst]
set id_hold [pin_net $id_driver A2]
set id_hold_low [new_net eco_hrdata0_hold_n]
gate $read_cluster inverter "hrdata\[0\] hold, low" [list A $id_hold] [list Y $id_hold_low]
set id_term [new_net eco_hrdata0_term]
gate $read_cluster nand "hrdata\[0\] or ID" [list A $id_hold_low B $id_read_low] [list Y $id_term]
hook $id_driver A2 $id_term

set full_driver [[driver_of [pin_net $read_full D]] getInst]
set full_data [pin_net $full_driver A2]
set full_read [new_net eco_result_full_read]
gate $read_cluster nor "STATUS\[4\] read" [list A $status_word_low B $status_qn] [list Y $full_read]
set full_term_low [new_net eco_hrdata4_term_n]
gate $read_cluster nor "hrdata\[4\] or STATUS\[4\], low" [list A $full_data B $full_read] [list Y $full_term_low]
set full_term [new_net eco_hrdata4_term]
gate $read_cluster inverter "hrdata\[4\] or STATUS\[4\]" [list A $full_term_low] [list Y $full_term]
hook $full_driver A2 $full_term

# The spare ties keep their dont_touch.
dict for {name net} $untouchable {
  $net setDoNotTouch 1
}

# records
set used [open $work/used_spares.tsv w]
puts $used "# spares used by release 1.6, written by flow/metal_edit.tcl"
puts $used "spare\tcluster\tpin\tnet"
foreach row $rows {
  puts $used [join $row \t]
}
close $used

# A spare's reach is its longest link to release 1.5's logic: over its pins, the distance to the nearest cell
# on that pin's net that is not a spare. A spare whose nets join only spares has none.
set gates [open $work/metal_gates.txt w]
puts $gates "# spares used by release 1.6 and their longest link, written by flow/metal_edit.tcl"
puts $gates "spare\tcluster\tfunction\treach (um)"
dict for {name item} $taken {
  lassign $item cluster function
  set inst [$block findInst $name]
  set reach 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set nearest {}
    foreach other [$net getITerms] {
      if {![string match spare_cell_* [[$other getInst] getName]]} {
        set link [distance [centre_of $inst] [centre_of [$other getInst]]]
        if {$nearest eq "" || $link < $nearest} {
          set nearest $link
        }
      }
    }
    if {$nearest ne ""} {
      set reach [expr {max($reach, $nearest)}]
    }
  }
  puts $gates [format "%s\t%s\t%s\t%s" $name $cluster $function \
    [expr {$reach > 0 ? [format %.1f [microns $reach]] : "-"}]]
}
close $gates

set list [open $work/metal_nets.txt w]
puts $list "# nets of release 1.6's change, rerouted by flow/metal_route.tcl"
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list

puts "metal edit: [dict size $taken] spares used in clusters [lsort -unique [lmap item [dict values $taken] {lindex $item 0}]],\
  [dict size $changed] nets changed, $new_count of them new, widened: [expr {[llength $widened] ? [join $widened] : "none"}]"

write_db $work/metal_edit.odb
write_def $work/metal_edit.def
