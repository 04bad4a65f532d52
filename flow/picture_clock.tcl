# clk_core tree for its picture: DATABASE=FILE TREE=FILE

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {values} {
  global dbu
  return [lmap value $values {format %.3f [expr {double($value) / $dbu}]}]
}

proc pin_center {pin} {
  set box [$pin getBBox]
  return [microns [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# trunk levels as clock_trunk.tcl numbers them, drive points at 0
set top_level 0
foreach inst [$block getInsts] {
  if {[regexp {^core_level_([0-9]+)_} [$inst getName] -> level]} {
    set top_level [expr {max($top_level, $level)}]
  }
}

proc role_of {inst} {
  global top_level
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^core_level_([0-9]+)_} $name -> level]} {
    if {$level == $top_level} {
      return "trunk node"
    }
    if {$level == 0} {
      return "drive point"
    }
    return "four-way level"
  }
  switch -glob -- $name {
    clk_core_buffer* { return "port buffer" }
    core_root { return root }
    core_repeater_* { return "trunk repeater" }
    core_leaf_* { return "leaf driver" }
    core_macro_leaf_* { return "SRAM leaf" }
    u_occ_core.* { return controller }
    clk_core_controller_delay_* { return "controller delay" }
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  return buffer
}

# walk from the pin
# Every load of a tree net is either a cell that passes the clock on (a buffer, inverter or OR at Y, a clock
# gate at GCLK) or a sink: a register's or an SRAM's clock pin. A cell's stage is its place from the pin, the port
# buffer being stage 1, and a sink's is the number of cells ahead of it.
set port_net [[$block findBTerm clk_core] getNet]
set out [open $::env(TREE) w]
set die [$block getDieArea]
puts $out "die\t[join [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] \t]"
puts $out "pin\tclk_core\t[join [pin_center [$block findBTerm clk_core]] \t]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set name [string map {\\ ""} [$inst getName]]
    puts $out "macro\t$name\t[join [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]"
  }
}

set queue [list [list $port_net 1 clk_core]]
set counts [dict create]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net stage driver
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    set name [string map {\\ ""} [$inst getName]]
    lassign [pin_center $pin] x y
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $out "sink\t$name\tSRAM\t[expr {$stage - 1}]\t$x\t$y\t$driver"
      dict incr counts "SRAM pin"
      continue
    }
    set output [expr {[string match ICG* [$master getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      puts $out "sink\t$name\tregister\t[expr {$stage - 1}]\t$x\t$y\t$driver"
      dict incr counts register
      continue
    }
    set role [role_of $inst]
    lassign [pin_center $output] output_x output_y
    puts $out "cell\t$name\t[$master getName]\t$role\t$stage\t$x\t$y\t$output_x\t$output_y\t$driver"
    dict incr counts $role
    lappend queue [list [$output getNet] [expr {$stage + 1}] $name]
  }
}
close $out

dict for {role count} $counts {
  puts [format "%-18s %6d" $role $count]
}
puts "tree written to $::env(TREE)"
