# Antenna enable on the frozen design's routed database: new registers, gates, clocks and scan

set database $::env(FROZEN)/8_route.odb
source flow/eco_timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed state
# Every net's pins and wires, and every cell's place, before the edit. The later sessions compare with it to
# find the changed nets, and only those lose their wires and extraction.
source flow/antenna_eco_common.tcl

set snapshot [open $build/8_eco_routed.txt w]
foreach net [signal_nets $block] {
  puts $snapshot [list [$net getName] [net_pins $net] [wire_checksum $net]]
}
close $snapshot
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
}

# registers by their RTL name, without the suffix that synthesis adds
# The database escapes the brackets of instance names.
proc rtl_name {name} {
  return [regsub {\$_\w+$} [string map {\\ {}} $name] {}]
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [rtl_name [$inst getName]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "antenna_eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc output_of {inst} {
  foreach name {Y QN GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "antenna_eco: [$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# new cells
# Each new cell starts on the place of a cell that it joins and is legalized with the old cells locked.
set new_cells {}
set cell_count 0

proc new_cell {master_name inputs {name ""}} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "antenna_eco: no cell $master_name"
  }
  if {$name eq ""} {
    set name antenna_eco_[incr ::cell_count]
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [$master findMTerm Y]
  if {$output ne "NULL"} {
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm Y] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc gate {master_name args} {
  set inst [new_cell $master_name $args]
  return [[$inst findITerm Y] getNet]
}

proc and_tree {nets} {
  while {[llength $nets] > 1} {
    set next {}
    foreach {a b c d} $nets {
      if {$d ne ""} {
        lappend next [gate AND4x1_ASAP7_75t_R A $a B $b C $c D $d]
      } elseif {$c ne ""} {
        lappend next [gate AND3x1_ASAP7_75t_R A $a B $b C $c]
      } elseif {$b ne ""} {
        lappend next [gate AND2x2_ASAP7_75t_R A $a B $b]
      } else {
        lappend next $a
      }
    }
    set nets $next
  }
  return [lindex $nets 0]
}

# buffer and inverter copies of a net, with their polarity against it
proc copies {net {polarity 1}} {
  set result [list $net $polarity]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV)} $cell]} {
      set next [expr {[string match INV* $cell] ? -$polarity : $polarity}]
      lappend result {*}[copies [[$inst findITerm Y] getNet] $next]
    }
  }
  return $result
}

# load pins behind the buffers and inverters of a net, with their polarity against it
proc terminals {net {polarity 1}} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV)} $cell]} {
      set next [expr {[string match INV* $cell] ? -$polarity : $polarity}]
      lappend result {*}[terminals [[$inst findITerm Y] getNet] $next]
    } else {
      lappend result [list $iterm $polarity]
    }
  }
  return $result
}

# whether a cell's output reaches a pin within a few cells
proc feeds {inst target depth} {
  if {[string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [[output_of $inst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$iterm eq $target} {
      return 1
    }
    if {$depth > 1 && [feeds [$iterm getInst] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# A register output is replaced at every load except its scan path and its own hold loop, and those that the
# caller keeps. The new value comes in both polarities (QN-like first), built only where a load needs it.
set moved_loads 0
set bypassed {}

proc replace_output {flop build keep} {
  set own_input [$flop findITerm D]
  foreach {net polarity} [lrange [copies [output_of $flop]] 2 end] {
    lappend ::bypassed [driver_of $net]
  }
  set versions [dict create]
  foreach item [terminals [output_of $flop]] {
    lassign $item iterm polarity
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || $pin eq "SE"} {
      continue
    }
    if {$inst eq $flop || [feeds $inst $own_input 4]} {
      if {[llength [[output_of $inst] getITerms]] > 2} {
        error "antenna_eco: hold loop cell [$inst getName] of [$flop getName] drives other logic"
      }
      continue
    }
    if {[{*}$keep $iterm]} {
      continue
    }
    if {![dict exists $versions $polarity]} {
      dict set versions $polarity [{*}$build $polarity]
    }
    $iterm disconnect
    $iterm connect [dict get $versions $polarity]
    incr ::moved_loads
  }
}

proc keep_none {iterm} {
  return 0
}

# next[a-1] takes next[a] unmasked, as the queue shifts
proc keep_queue {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "D" && [string match {u_cophase.next*} [$inst getName]]}]
}

# masked copy of a register bit: OR of the two QN outputs is the masked QN, their NOR the masked Q
proc masked {flop mask polarity} {
  set qn [output_of $flop]
  if {$polarity == 1} {
    return [gate OR2x2_ASAP7_75t_R A $qn B [output_of $mask]]
  }
  return [gate NOR2x1_ASAP7_75t_R A $qn B [output_of $mask]]
}

# next-state logic copied from a sibling bit
# The sibling's cone is copied from its D pin back to the first nets that do not depend on the nets being
# replaced (its own output and its source, with their buffer copies), so the shared enables and resets are
# reused and only the data path is new.
proc copy_cone {net replacements depth} {
  if {[dict exists $replacements $net]} {
    return [dict get $replacements $net]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth == 0 || [string match SDFH* [[$driver getMaster] getName]]} {
    return $net
  }
  set inputs {}
  set changed 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input [copy_cone [$iterm getNet] $replacements [expr {$depth - 1}]]
    if {$input ne [$iterm getNet]} {
      set changed 1
    }
    lappend inputs [[$iterm getMTerm] getName] $input
  }
  if {!$changed} {
    return $net
  }
  set inst [new_cell [[$driver getMaster] getName] $inputs]
  return [output_of $inst]
}

proc replacement_map {pairs} {
  set map [dict create]
  foreach {old new} $pairs {
    foreach {copy polarity} [copies $old] {
      if {$polarity == 1} {
        dict set map $copy $new
      }
    }
  }
  return $map
}

proc new_register {name sibling} {
  set inst [odb::dbInst_create $::block [$sibling getMaster] [database_name $name]]
  set net [odb::dbNet_create $::block [database_name [regsub {\$_\w+$} $name {}]]_qn]
  [$inst findITerm QN] connect $net
  lappend ::new_cells $inst
  dict set ::registers [rtl_name $name] $inst
  return $inst
}

proc copy_register {name sibling pairs} {
  set inst [new_register $name $sibling]
  set map [replacement_map [concat [list [output_of $sibling] [output_of $inst]] $pairs]]
  set input [copy_cone [[$sibling findITerm D] getNet] $map 8]
  if {$input eq [[$sibling findITerm D] getNet]} {
    error "antenna_eco: the cone of [$sibling getName] does not depend on its output or source"
  }
  $inst setLocation {*}[$sibling getLocation]
  return [list $inst $input]
}

# configuration registers
# Each mask bit copies the next-state logic of a bit of the same register, so it has the same enable.
# config_registers resets to 1, which an OR with the inverted hresetn adds to the copy of the enable bit.
set hresetn_low [gate INVx1_ASAP7_75t_R A [port_net hresetn]]
set mask_next {}
for {set bit 0} {$bit < 4} {incr bit} {
  set index [expr {339 + $bit}]
  lassign [copy_register "u_regs.config_registers\[$index\]\$_SDFF_PN1_" [register {u_regs.config_registers[338]}] \
    [list [port_net {hwdata[0]}] [port_net "hwdata\[[expr {4 + $bit}]\]"]]] flop next
  [$flop findITerm D] connect [gate OR2x2_ASAP7_75t_R A $next B $hresetn_low]
  lappend mask_next $next
}
for {set bit 0} {$bit < 4} {incr bit} {
  set index [expr {339 + $bit}]
  lassign [copy_register "u_regs.config_pending\[$index\]\$_DFFE_PP_" [register {u_regs.config_pending[338]}] \
    [list [output_of [register {u_regs.config_registers[338]}]] [output_of [register "u_regs.config_registers\[$index\]"]]]] \
    flop next
  [$flop findITerm D] connect $next
}
for {set bit 0} {$bit < 4} {incr bit} {
  set index [expr {339 + $bit}]
  lassign [copy_register "u_fold_ctrl.active\[$index\]\$_DFFE_PP_" [register {u_fold_ctrl.active[289]}] \
    [list [output_of [register {u_regs.config_pending[289]}]] [output_of [register "u_regs.config_pending\[$index\]"]]]] \
    flop next
  [$flop findITerm D] connect $next
}
set mask {}
for {set bit 0} {$bit < 4} {incr bit} {
  set index [expr {339 + $bit}]
  lassign [copy_register "u_fold_ctrl.config_process\[$index\]\$_DFFE_PP_" [register {u_fold_ctrl.config_process[289]}] \
    [list [output_of [register {u_fold_ctrl.active[289]}]] [output_of [register "u_fold_ctrl.active\[$index\]"]]]] \
    flop next
  [$flop findITerm D] connect $next
  lappend mask $flop
}

# read data
# hrdata takes the mask in bits 7:4 on a read of CTRL, and ID reads revision 2 in bits 1:0. The copies of
# config_registers' next-state logic already hold hresetn, and a read is a transfer with hwrite low.
set address_high [gate OR5x1_ASAP7_75t_R A [port_net {haddr[11]}] B [port_net {haddr[10]}] C [port_net {haddr[9]}] \
  D [port_net {haddr[8]}] E [port_net {haddr[7]}]]
set address_middle [gate OR4x1_ASAP7_75t_R A [port_net {haddr[6]}] B [port_net {haddr[5]}] C [port_net {haddr[4]}] \
  D [port_net {haddr[3]}]]
set address_low [gate NOR2x1_ASAP7_75t_R A $address_high B $address_middle]
set transfer [gate AND4x1_ASAP7_75t_R A [port_net hresetn] B [port_net hsel] C [port_net hready] D [port_net {htrans[1]}]]
set read [gate AND3x1_ASAP7_75t_R A $transfer B [gate INVx1_ASAP7_75t_R A [port_net hwrite]] C $address_low]
set read_ctrl [gate AND2x2_ASAP7_75t_R A $read B [port_net {haddr[2]}]]
set read_id [gate AND2x2_ASAP7_75t_R A $read B [gate INVx1_ASAP7_75t_R A [port_net {haddr[2]}]]]

proc insert_at_input {flop build} {
  set pin [$flop findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [{*}$build $old]
}

for {set bit 0} {$bit < 4} {incr bit} {
  insert_at_input [register "u_regs.hrdata\[[expr {4 + $bit}]\]"] \
    [list apply {{next read old} {gate AO21x1_ASAP7_75t_R A1 $next A2 $read B $old}} [lindex $mask_next $bit] $read_ctrl]
}
insert_at_input [register {u_regs.hrdata[0]}] \
  [list apply {{read old} {gate AND2x2_ASAP7_75t_R A $old B [gate INVx1_ASAP7_75t_R A $read]}} $read_id]
insert_at_input [register {u_regs.hrdata[1]}] [list apply {{read old} {gate OR2x2_ASAP7_75t_R A $old B $read}} $read_id]

# lag and weight queue
# Every load of lag[a] and next[a] sees the value masked by antenna a's bit, except the queue's own shift.
for {set antenna 0} {$antenna < 4} {incr antenna} {
  set bit_mask [lindex $mask $antenna]
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "u_cophase.lag\[$antenna\]\[$bit\]"]
    replace_output $flop [list masked $flop $bit_mask] keep_none
  }
  foreach part {i q} offset {0 12} {
    for {set bit 0} {$bit < 12} {incr bit} {
      set flop [register "u_cophase.next\[$antenna\]\[[expr {$offset + $bit}]\]"]
      replace_output $flop [list masked $flop $bit_mask] keep_queue
    }
  }
}

# strongest antenna
# When the largest energy is 0 the strongest is the lowest enabled antenna. Mask outputs are inverted (QN).
set maximum_zero [and_tree [lmap bit [lsearch -all -inline -regexp [dict keys $registers] {^u_cophase\.maximum\[\d+\]$}] \
  {output_of [register $bit]}]]
set maximum_nonzero [gate INVx1_ASAP7_75t_R A $maximum_zero]
set disabled [lmap flop $mask {output_of $flop}]
set enabled [concat {{}} [lmap net [lrange $disabled 1 end] {gate INVx1_ASAP7_75t_R A $net}]]
set lowest_enabled [list \
  [gate OA21x2_ASAP7_75t_R A1 [lindex $enabled 1] A2 [gate AND2x2_ASAP7_75t_R A [lindex $disabled 2] B [lindex $enabled 3]] \
    B [lindex $disabled 0]] \
  [gate OA21x2_ASAP7_75t_R A1 [lindex $enabled 2] A2 [lindex $enabled 3] \
    B [gate AND2x2_ASAP7_75t_R A [lindex $disabled 0] B [lindex $disabled 1]]]]

proc best_enabled {flop lowest zero nonzero polarity} {
  set inverted [gate AO22x1_ASAP7_75t_R A1 $zero A2 [gate INVx1_ASAP7_75t_R A $lowest] B1 $nonzero B2 [output_of $flop]]
  if {$polarity == 1} {
    return $inverted
  }
  return [gate INVx1_ASAP7_75t_R A $inverted]
}

for {set bit 0} {$bit < 2} {incr bit} {
  set flop [register "u_cophase.best\[$bit\]"]
  replace_output $flop [list best_enabled $flop [lindex $lowest_enabled $bit] $maximum_zero $maximum_nonzero] keep_none
}
puts "antenna_eco: [llength $new_cells] new cells, $moved_loads loads moved to masked outputs"

# buffers and inverters left without loads
set removed 0
set changed 1
set bypassed [lsort -unique $bypassed]
while {$changed} {
  set changed 0
  foreach inst $bypassed {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set bypassed [lsearch -all -inline -exact -not $bypassed $inst]
      incr removed
      set changed 1
      break
    }
  }
}
puts "antenna_eco: $removed buffers and inverters removed"

# clocks
# Every new register is free (no clock gate), so it goes on a register leaf of its own domain, never on a gate
# copy or a macro leaf: core_leaf for clk_core, bus_leaf for hclk. Of those, the nearest leaf buffer with fewer
# than the tree's 32 sinks takes it.
proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc nearest_leaf {inst pattern} {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 1e18
  foreach net [$::block getNets] {
    if {![string match $pattern [$net getName]] || [sink_count $net] >= 32} {
      continue
    }
    lassign [[driver_of $net] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "antenna_eco: no leaf $pattern with room for [$inst getName]"
  }
  return $best
}

# The mask bits sit among the estimator's lag registers that they gate.
for {set antenna 0} {$antenna < 4} {incr antenna} {
  set x 0
  set y 0
  for {set bit 0} {$bit < 32} {incr bit} {
    lassign [[register "u_cophase.lag\[$antenna\]\[$bit\]"] getLocation] lag_x lag_y
    incr x $lag_x
    incr y $lag_y
  }
  [lindex $mask $antenna] setLocation [expr {$x / 32}] [expr {$y / 32}]
}

set new_registers [lsearch -all -inline -glob [lmap inst $new_cells {$inst getName}] {u_*}]
foreach name $new_registers {
  set flop [$block findInst $name]
  set pattern [expr {[string match {u_regs.config_registers*} $name] ? "bus_leaf_*_clock" : "core_leaf_*_clock"}]
  set leaf [nearest_leaf $flop $pattern]
  [$flop findITerm CLK] connect $leaf
  puts "antenna_eco: $name on [$leaf getName] ([sink_count $leaf] sinks)"
}

# scan
# Each new register goes into a chain of its own domain in front of the nearest flop that has a flop ahead of
# it, so it is never a chain's first or last. A flop on the same leaf comes first, since the shift path then
# sees no skew (the tree stage orders its chains by leaf for the same reason). The chain table's lengths grow
# to match.
source flow/chain_end.tcl
set chain_of [dict create]
set chain_lengths [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set output_buffer [$block findInst "scan_out_buffer_$chain"]
  set start_net [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  set net [[$output_buffer findITerm A] getNet]
  set length 0
  while {$net ne $start_net} {
    set inst [driver_of $net]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set chain_of [$inst getName] $chain
      set net [[$inst findITerm SI] getNet]
      incr length
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  dict set chain_lengths $chain $length
}

proc previous_flop {inst} {
  set net [[$inst findITerm SI] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {[$driver findITerm A] eq "NULL"} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
}

set domain_chains [dict create clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13} hclk {15}]
foreach name $new_registers {
  set flop [$block findInst $name]
  set chains [dict get $domain_chains [expr {[string match {u_regs.config_registers*} $name] ? "hclk" : "clk_core"}]]
  lassign [$flop getLocation] x y
  set best NULL
  set best_distance 1e18
  dict for {other chain} $chain_of {
    if {$chain ni $chains} {
      continue
    }
    set candidate [$block findInst $other]
    set previous [previous_flop $candidate]
    if {$previous eq "NULL" || [lsearch -exact $new_cells $previous] >= 0 || [first_stage $candidate]} {
      continue
    }
    lassign [$candidate getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {[[$candidate findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      set distance [expr {$distance + 1e9}]
    }
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set chain [dict get $chain_of [$best getName]]
  set scan_input [$best findITerm SI]
  set shift_net [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $shift_net
  $scan_input connect [output_of $flop]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  dict set chain_of $name $chain
  dict incr chain_lengths $chain
  puts "antenna_eco: $name in chain $chain ahead of [$best getName]"
}

set table [open $::env(FROZEN)/scan_chains_cts.tsv]
set lines [split [string trimright [read $table] "\n"] "\n"]
close $table
set table [open $build/scan_chains_cts.tsv w]
puts $table [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  puts $table [join [lreplace $fields 2 2 [dict get $chain_lengths [lindex $fields 0]]] "\t"]
}
close $table

# supplies and placement
# New cells start at the centroid of the cells that share their nets. Of a net with more than 40 pins only the
# driver counts, and new cells count once they have a place, so gates between new cells follow their drivers.
global_connect
set located [dict create]
foreach inst $new_registers {
  dict set located [$block findInst $inst] 1
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[lsearch -exact $new_registers [$inst getName]] >= 0} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 40} {
        set others [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ([lsearch -exact $new_cells $other_inst] >= 0 && ![dict exists $located $other_inst])} {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      dict set located $inst 1
    }
  }
}
set unplaced [llength [lmap inst $new_cells {expr {[dict exists $located $inst] ? [continue] : $inst}}]]
if {$unplaced} {
  puts "antenna_eco: $unplaced new cells have no cell to start beside"
  exit 1
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

# Old cells are locked while the new ones are legalized with two sites clear on each side, so that no new cell
# abuts an old one whose routed wires land on its access points.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  dpl::set_padding_inst $inst 2 2
}
detailed_placement
foreach inst $new_cells {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]} {
    incr changed
  }
}
puts "antenna_eco: [llength $new_cells] new cells placed, $changed old cells moved"
if {$changed} {
  exit 1
}

write_db $build/8_eco_edit.odb
