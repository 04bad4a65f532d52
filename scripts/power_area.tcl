# Unit, kind, area and clock role of every cell: DATABASE=FILE CELLS=FILE

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/units.tcl

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc output_nets {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^INV} [$master getName]]
}

# Clock network
# Every cell reached from a clock port through cells that are not registers or macros, clock gates included.
# clk_scan counts here although sign-off's functional mode has no such clock.
set clock_cells [dict create]
set pending {}
foreach port {clk_core clk_adc hclk clk_scan} {
  lappend pending [[$block findBTerm $port] getNet]
}
set visited [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master]} {
      continue
    }
    dict set clock_cells [$inst getId] 1
    lappend pending {*}[output_nets $inst]
  }
}
puts "clock network cells [dict size $clock_cells]"

# Hold muxes
# A cell that drives a register's D and reads that register's QN, directly or through one inverter.
set hold_muxes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master]} {
    continue
  }
  set data [$inst findITerm D]
  set state [$inst findITerm QN]
  if {$data eq "NULL" || $state eq "NULL" || [$data getNet] eq "NULL" || [$state getNet] eq "NULL"} {
    continue
  }
  set state_nets [list [[$state getNet] getId]]
  foreach pin [[$state getNet] getITerms] {
    set reader [$pin getInst]
    if {[$pin isInputSignal] && [is_inverter [$reader getMaster]]} {
      lappend state_nets {*}[lmap net [output_nets $reader] {$net getId}]
    }
  }
  set mux [driver_of [$data getNet]]
  if {$mux eq "" || [is_register [$mux getMaster]]} {
    continue
  }
  foreach pin [$mux getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getId] in $state_nets} {
      dict set hold_muxes [$mux getId] 1
      break
    }
  }
}
puts "hold muxes [dict size $hold_muxes]"

# Units
set unit [cell_units $block]

# Kind of every cell
# The first match wins, so a spare flop is a spare and a clock buffer is never counted as a plain buffer.
proc kind_of {inst name clock hold_mux} {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  if {[string match spare_cell_* $name]} {
    return spare
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {$clock} {
    return clock_tree
  }
  if {[is_register $master]} {
    return flop
  }
  if {[regexp {^(hold[0-9]+|eco_hold_buffer_|eco_repair_.*_hold_)} $name]} {
    return hold_buffer
  }
  if {$hold_mux} {
    return hold_mux
  }
  if {[regexp {^(XOR|XNOR|MAJ|FA|HA)} $cell]} {
    return arithmetic
  }
  if {[regexp {^(BUF|INV|HB)} $cell]} {
    return buffer
  }
  return combinational
}

# Dump
set out [open $::env(CELLS) w]
foreach {label box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $label {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]]
}
set unreached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set id [$inst getId]
  set name [string map {\\ ""} [$inst getName]]
  set kind [kind_of $inst $name [dict exists $clock_cells $id] [dict exists $hold_muxes $id]]
  if {$kind eq "tap"} {
    set cell_unit none
  } elseif {$kind eq "spare"} {
    set cell_unit spares
  } elseif {[dict exists $unit $id]} {
    set cell_unit [dict get $unit $id]
  } else {
    set cell_unit none
    incr unreached
  }
  puts $out [format "cell\t%s\t%s\t%s\t%s\t%.5f" $name [$master getName] $cell_unit $kind [area_of $master]]
}
close $out
puts "cells written to $::env(CELLS), $unreached not reached by the walk"
