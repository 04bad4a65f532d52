# Cells by unit for the placement picture: DATABASE=FILE CELLS=FILE

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}

source flow/units.tcl

# cells and their units
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
  }
}
puts "cells [llength $cells]"
set unit [cell_units $block]

# dump
set out [open $::env(CELLS) w]
puts $out "die\t[join [microns [$block getDieArea]] \t]"
puts $out "core\t[join [microns [$block getCoreArea]] \t]"
set unassigned 0
foreach inst $cells {
  set name [string map {\\ ""} [$inst getName]]
  set box [microns [$inst getBBox]]
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro\t$name\t[[$inst getMaster] getName]\t[join $box \t]"
    continue
  }
  # Spare cells are listed by cluster, whatever unit the walk gave them through the scan chains.
  set id [$inst getId]
  if {[regexp {^(spare_cell_[0-9]+)_} $name -> cluster]} {
    set cell_unit $cluster
  } elseif {[dict exists $unit $id]} {
    set cell_unit [dict get $unit $id]
  } else {
    set cell_unit none
    incr unassigned
  }
  puts $out "cell\t$name\t$cell_unit\t[join $box \t]"
}

# I/O pins by interface
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  switch -regexp -- $name {
    {^(adc_|clk_adc|rst_adc_n)} { set group adc }
    {^res_} { set group result }
    {^(h|hclk)} { set group ahb }
    {^(scan_|test_|clk_scan)} { set group test }
    default { set group core }
  }
  lassign [microns [$port getBBox]] x0 y0 x1 y1
  puts $out [format "pin\t%s\t%s\t%.3f\t%.3f" $group $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
close $out
puts "cells written to $::env(CELLS), $unassigned not reached by the walk"
