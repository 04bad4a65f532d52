# Floorplan and scan targets on a placed database: DATABASE=FILE openroad -exit scripts/check_floorplan.tcl

set database_file $::env(DATABASE)
read_db $database_file
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# utilization
# The outline is sized for 56% of the content that routing ends with, and 55% to 58.5% is accepted there.
# A placed database still lacks the clock trees and hold buffers, about 3% of the content in the last full run,
# so from 53% is accepted before routing. Fillers tell a finished database.
set core [$block getCoreArea]
set content 0.0
set macros {}
set finished 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_SPACER}} {
    set finished 1
    continue
  } elseif {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    set finished 1
    continue
  }
  set content [expr {$content + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $content / [box_area $core]}]
set lowest [expr {$finished ? 55.0 : 53.0}]
verdict utilization [expr {$utilization >= $lowest && $utilization <= 58.5}] \
  [format "%.2f%% of %.0f um2, accepted from %.1f%%" $utilization [box_area $core] $lowest]

# macro columns
# West to east: fold 0 mirrored, fold 1, fold 2 mirrored and abutting fold 1, fold 3, channel response.
# Bank A (g_bank[0], or the first response RAM) stands above bank B in every column.
set expected {MY R0 MY R0 R0}
set columns [dict create]
foreach inst $macros {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set orientations {}
set stacking_ok 1
foreach x [lsort -integer [dict keys $columns]] {
  set stack [dict get $columns $x]
  set stack [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $stack]
  lappend orientations [[lindex $stack 0] getOrient]
  set names [lmap inst $stack {string map {\\ {}} [$inst getName]}]
  if {[llength $stack] != 2 || [lindex [lsort -dictionary $names] 0] ne [lindex $names 0]} {
    set stacking_ok 0
  }
  foreach inst $stack {
    if {[$inst getOrient] ne [lindex $orientations end] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      set stacking_ok 0
    }
  }
}
verdict orientation [expr {$orientations eq $expected}] "columns $orientations, expected $expected"
verdict stacking $stacking_ok "two fixed macros a column, bank A on top"

# keep-outs
# No row may come within 2 um of a macro, and the gap between the two macros of a column is blocked.
set halo [ord::microns_to_dbu 2.0]
set intruding 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr intruding
    }
  }
}
set open_gaps 0
foreach x [dict keys $columns] {
  lassign [dict get $columns $x] first second
  set low [expr {min([[$first getBBox] yMax], [[$second getBBox] yMax])}]
  set high [expr {max([[$first getBBox] yMin], [[$second getBBox] yMin])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x && [$area yMin] <= $low && [$area yMax] >= $high} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_gaps
  }
}
verdict keep_out [expr {$intruding == 0 && $open_gaps == 0}] "$intruding rows inside a halo, $open_gaps column gaps unblocked"

# pins by interface
set die [$block getDieArea]
set west {clk_adc rst_adc_n adc_*}
set east {res_*}
set north_west {h*}
set north_middle {clk_core rst_core_n clk_scan test_mode scan_en test_occ_sel* scan_in* scan_out*}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set side ""
  foreach {edge patterns} [list west $west east $east north_west $north_west north_middle $north_middle] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $side eq ""} {
        set side $edge
      }
    }
  }
  switch $side {
    west { set ok [expr {[$pin_box xMin] == [$die xMin]}] }
    east { set ok [expr {[$pin_box xMax] == [$die xMax]}] }
    north_west { set ok [expr {[$pin_box yMax] == [$die yMax] && $x < [$die xMax] / 2}] }
    north_middle { set ok [expr {[$pin_box yMax] == [$die yMax] && abs($x - [$die xMax] / 2) < [$die xMax] / 6}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] pins, misplaced: [lrange $misplaced 0 7]"

# signal layers
# Signal pins and the routing range for signals stay within M2 to M7. Supply pins sit on the M9 mesh.
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
}
set tech [ord::get_db_tech]
set range {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  set layer [$tech findRoutingLayer $level]
  lappend range [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
}
lassign $range lowest highest
set allowed {M2 M3 M4 M5 M6 M7}
set outside [lmap layer [dict keys $layers] {expr {$layer in $allowed ? [continue] : $layer}}]
verdict layers [expr {[llength $outside] == 0 && $lowest eq "M2" && $highest eq "M7"}] \
  "pins on [lsort [dict keys $layers]], signals $lowest to $highest"

# scan flops
# Every flop is an SDFH with SE on scan_en, through buffers only, except those of the clock controllers and the
# clock mux.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [dict create $scan_enable 1]
set frontier [list $scan_enable]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $enable_nets $output]} {
          dict set enable_nets $output 1
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}
set plain 0
set loose 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set controller [regexp {^(u_occ_core|u_occ_adc|u_bus_clock_mux)\.} [$inst getName]]
  if {[string match DFF* $master] && !$controller} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      incr loose
    }
  }
}
verdict scan [expr {$plain == 0 && $loose == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, $plain plain flops outside the controllers, $loose with SE off scan_en"

# scan chains
# Each chain is traced back from scan_out through buffers and flops to its scan_in. Chains 0 to 13 must hold
# only clk_core flops, 14 clk_adc and 15 hclk, and none may end on a synchronizer's first stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[regexp {^(u_occ_core|u_occ_adc|u_bus_clock_mux)\.} [$inst getName] -> source]} {
      return [dict get {u_occ_core clk_core u_occ_adc clk_adc u_bus_clock_mux hclk} $source]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}
set chained {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain < 14 ? "clk_core" : ($chain == 14 ? "clk_adc" : "hclk")}]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$net ne $start} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lappend chain_faults "chain $chain broken after $length flops"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$last eq ""} {
        set last [$inst getName]
      }
      if {[dict exists $chained [$inst getName]]} {
        lappend chain_faults "chain $chain loops at [$inst getName]"
        break
      }
      dict set chained [$inst getName] $chain
      if {[clock_domain $inst] ne $domain} {
        lappend chain_faults "chain $chain holds [$inst getName] of [clock_domain $inst]"
      }
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend chain_faults "chain $chain passes $master [$inst getName]"
      break
    }
  }
  if {[regexp {sync_stage\\?\[0\\?\]} $last]} {
    lappend chain_faults "chain $chain ends on the first stage $last"
  }
  lappend lengths $length
}
verdict chains [expr {[llength $chain_faults] == 0 && [dict size $chained] == $scan_flops}] \
  "[dict size $chained] of $scan_flops scan flops on 16 chains, lengths $lengths [lrange $chain_faults 0 3]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
