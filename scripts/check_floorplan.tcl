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
# Routing must end within 0.3 points of the specification's 56%, spares included, and fillers tell a finished
# database. A placed database still lacks the clock trees and hold buffers, about 3% of the content in the last
# full run, so from 53% is accepted before routing.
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
set lowest [expr {$finished ? 55.7 : 53.0}]
verdict utilization [expr {$utilization >= $lowest && $utilization <= 56.3}] \
  [format "%.2f%% of %.0f um2, accepted from %.1f%% to 56.3%%" $utilization [box_area $core] $lowest]

# outline and pins
# Die, core and every signal pin's shape must equal release 1.3's, as tests/cases holds them, so that chip
# integration and the LEF abstract's pins stand.
set table_file [expr {[info exists ::env(OUTLINE_TABLE)] ? $::env(OUTLINE_TABLE) : "tests/cases/outline_release_1_3.tsv"}]
set kept_pins [dict create]
set kept_boxes [dict create]
set table [open $table_file]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    die - core { dict set kept_boxes [lindex $fields 0] [lrange $fields 1 4] }
    pin { dict lappend kept_pins [lindex $fields 1] [lrange $fields 2 end] }
  }
}
close $table

set die [$block getDieArea]
set outline [dict create die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set outline_ok [expr {[dict size $kept_boxes] == 2}]
foreach name {die core} {
  if {![dict exists $kept_boxes $name] || [dict get $outline $name] ne [dict get $kept_boxes $name]} {
    set outline_ok 0
  }
}
verdict outline $outline_ok "die [dict get $outline die], core [dict get $outline core] (dbu), kept $kept_boxes"

proc pin_edge {box die} {
  foreach {edge touches} [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] {
    if {$touches} {
      return $edge
    }
  }
  return inside
}
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [$bterm getName] [list [pin_edge $box $die] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set moved {}
foreach name [lsort -dictionary [dict keys $kept_pins]] {
  if {![dict exists $pins $name] || [lsort [dict get $pins $name]] ne [lsort [dict get $kept_pins $name]]} {
    lappend moved $name
  }
}
set added [lmap name [dict keys $pins] {expr {[dict exists $kept_pins $name] ? [continue] : $name}}]
verdict pins [expr {[llength $moved] == 0 && [llength $added] == 0 && [dict size $kept_pins] > 0}] \
  "[dict size $pins] signal pins against [dict size $kept_pins] kept, moved or missing: [lrange $moved 0 5], added: [lrange $added 0 5]"

proc edge_order {pins} {
  set order [dict create]
  dict for {name shapes} $pins {
    lassign [lindex $shapes 0] edge layer x_min y_min x_max y_max
    dict lappend order $edge [list $name [expr {$edge in {west east} ? $y_min : $x_min}]]
  }
  set result {}
  foreach edge [lsort [dict keys $order]] {
    lappend result $edge [lmap item [lsort -integer -index 1 [dict get $order $edge]] {lindex $item 0}]
  }
  return $result
}
set order_faults {}
set kept_order [edge_order $kept_pins]
set order [edge_order $pins]
foreach edge [lsort -unique [concat [dict keys $kept_order] [dict keys $order]]] {
  set expected [expr {[dict exists $kept_order $edge] ? [dict get $kept_order $edge] : {}}]
  set found [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]
  if {$expected ne $found} {
    lappend order_faults "$edge [llength $found] pins against [llength $expected]"
  }
}
verdict pin_order [expr {[llength $order_faults] == 0}] \
  "[join [lmap {edge names} $order {string cat $edge " " [llength $names]}] {, }] [join $order_faults {; }]"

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

# spare cells
# Every spare carries the prefix spare_cell_ and its cluster's number. The counts by kind hold from placement to
# the final database. Gates and ties are fixed and dont_touch, with every input on their cluster's tie and the
# output open. Spare flops are fixed and touchable, with D on the tie, SE on the scan-enable tree and the clock
# of the domain that their name gives.
set spare_kinds {
  inverter INVx2 117
  nand NAND2x1 117
  nor NOR2x1 117
  aoi AOI22x1 39
  oai OAI22x1 39
  mux AO22x1 78
  xor XOR2x1 39
  buffer BUFx2 39
  buffer_strong BUFx4f 39
  hold HB1xp67 39
  tie_high TIEHIx1 39
  tie_low TIELOx1 78
  flop_clk_core SDFHx1 78
  flop_clk_adc SDFHx1 10
  flop_hclk SDFHx1 4
}
set flop_domains {core_flop clk_core adc_flop clk_adc bus_flop hclk}
set spare_counts [dict create]
set clusters [dict create]
set spare_faults {}
set spare_area 0.0
set halo [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_cell_(\d+)_(.+)$} $name -> cluster role]} {
    continue
  }
  regsub {_\d+$} $role {} role
  set master [$inst getMaster]
  set cell [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set kind [expr {[dict exists $flop_domains $role] ? "flop_[dict get $flop_domains $role]" : $role}]
  if {$role eq "tie"} {
    set kind tie_low
  }
  dict incr spare_counts "$kind $cell"
  set box [$inst getBBox]
  dict lappend clusters $cluster [list $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo} {
      lappend spare_faults "$name in the column of [$macro getName]"
      break
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend spare_faults "$name [[$iterm getMTerm] getName] off its supply"
      }
    }
  }
  set tie_net [$block findNet spare_cell_${cluster}_tie_net]
  if {[string match flop_* $kind]} {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$inst isDoNotTouch]} {
      lappend spare_faults "$name not fixed or dont_touch"
    }
    if {[[$inst findITerm D] getNet] ne $tie_net || ![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      lappend spare_faults "$name D or SE on a wrong net"
    }
    if {[clock_domain $inst] ne [string range $kind 5 end]} {
      lappend spare_faults "$name clocked by [clock_domain $inst]"
    }
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
    lappend spare_faults "$name not fixed or not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      lappend spare_faults "$name [[$iterm getMTerm] getName] not on its tie"
    }
    if {[$iterm isOutputSignal] && $role ne "tie" && [$iterm getNet] ne "NULL"} {
      lappend spare_faults "$name [[$iterm getMTerm] getName] connected"
    }
  }
}
set count_faults {}
foreach {kind cell count} $spare_kinds {
  set found [expr {[dict exists $spare_counts "$kind $cell"] ? [dict get $spare_counts "$kind $cell"] : 0}]
  if {$found != $count} {
    lappend count_faults "$kind $found of $count"
  }
}
if {[dict size $spare_counts] != [llength $spare_kinds] / 3} {
  lappend count_faults "[dict size $spare_counts] kinds found"
}
verdict spare_counts [expr {[llength $count_faults] == 0}] \
  [format "%d spares in %d clusters, %.1f um2 %s" [tcl::mathop::+ 0 {*}[dict values $spare_counts]] [dict size $clusters] \
  $spare_area [join $count_faults {, }]]
verdict spare_cells [expr {[llength $spare_faults] == 0}] "[llength $spare_faults] faults [lrange $spare_faults 0 4]"

# spare reach
# Manhattan distance from every placed logic cell to the centre of the nearest cluster that holds the kind, and
# for spare flops from every register of their domain. Gates and clk_core flops are bound by the cluster grid.
# clk_adc flops stand only in the ingest band and hclk flops only at the register file, while placement spreads
# the configuration registers over the north middle (about 116 um at placement) and puts the first stage of the
# clk_adc core reset's synchronizer near the north reset pin (112 um in runs 31 and CI, 66 um in run 29).
set reach_bounds {gates 40 flop_clk_core 40 flop_clk_adc 125 flop_hclk 125}
set centres [dict create]
dict for {cluster members} $clusters {
  set kinds [lsort -unique [lmap member $members {lindex $member 0}]]
  set x [expr {[tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  foreach kind $kinds {
    if {[string match flop_* $kind]} {
      dict lappend centres $kind [list $x $y]
    }
  }
  if {"inverter" in $kinds} {
    dict lappend centres gates [list $x $y]
  }
}
set sources [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_cell_* [$inst getName]] || ![$inst isPlaced] ||
      [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend sources gates $point
  if {[string match SDFH* [$master getName]]} {
    dict lappend sources flop_[clock_domain $inst] $point
  }
}
proc longest_reach {points targets} {
  set longest 0
  foreach point $points {
    lassign $point x y
    set nearest 1e18
    foreach target $targets {
      lassign $target target_x target_y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $longest} {
      set longest $nearest
    }
  }
  return $longest
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set reach_faults {}
set reach_report {}
foreach {kind bound} $reach_bounds {
  set longest 1e18
  if {[dict exists $centres $kind] && [dict exists $sources $kind]} {
    set longest [longest_reach [dict get $sources $kind] [dict get $centres $kind]]
  }
  set longest [expr {$longest / double($units)}]
  if {$longest < 1e9} {
    lappend reach_report [format "%s %.1f um (at most %d)" $kind $longest $bound]
  } else {
    lappend reach_report "$kind unreached"
  }
  if {$longest > $bound} {
    lappend reach_faults $kind
  }
}
verdict spare_reach [expr {[llength $reach_faults] == 0}] [join $reach_report {, }]

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
