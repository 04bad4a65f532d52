# Floorplan and scan targets on a placed database: DATABASE=FILE openroad -exit scripts/check_floorplan.tcl

# A test driver may have loaded and edited the database already.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set failed {}

proc verdict {name ok detail} {
  global failed
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend failed $name
  }
}

proc list_faults {faults} {
  foreach fault [lrange $faults 0 19] {
    puts "     $fault"
  }
  if {[llength $faults] > 20} {
    puts "     and [expr {[llength $faults] - 20}] more"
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
# Die, core and every signal pin's shape must equal the release's table in tests/cases, so that chip integration
# and the LEF abstract's pins stand.
set table_file [expr {[info exists ::env(OUTLINE_TABLE)] ? $::env(OUTLINE_TABLE) : "tests/cases/outline_release_1_7.tsv"}]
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
proc trace_clock {net} {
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

# Domains are kept by clock net, because the placed database has one unbuffered clock net of about 4,000 loads,
# and tracing it again for every flop took minutes.
set clock_domains [dict create]
proc clock_domain {flop} {
  global clock_domains
  set net [[$flop findITerm CLK] getNet]
  if {![dict exists $clock_domains $net]} {
    dict set clock_domains $net [trace_clock $net]
  }
  return [dict get $clock_domains $net]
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

# used spares
# A metal-only change lists every spare that it reconnected in a table named by USED_SPARES, one row per signal
# pin it moved: spare, cluster, pin and net, tab-separated, under a header line, with nets named without escapes.
# A flop may list only D and QN, since its clock, scan enable and scan input must stay on the tree and the chain.
# Without a table every spare must be free.
set flop_domains {core_flop clk_core adc_flop clk_adc bus_flop hclk}
set used_pins [dict create]
set table_faults {}
set used_file [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
if {$used_file ne ""} {
  set rows 0
  set header ""
  if {[catch {open $used_file} table]} {
    lappend table_faults "cannot read $used_file"
    set lines {}
  } else {
    set lines [split [read $table] \n]
    close $table
  }
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      if {$header ne {spare cluster pin net}} {
        lappend table_faults "line $number: header $header, expected spare cluster pin net"
      }
      continue
    }
    incr rows
    if {[llength $fields] != 4} {
      lappend table_faults "line $number: [llength $fields] fields"
      continue
    }
    lassign $fields spare cluster pin net
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || ![regexp {^spare_cell_(\d+)_(.+)$} $spare -> spare_cluster role]} {
      lappend table_faults "line $number: no spare $spare"
      continue
    }
    if {$cluster ne $spare_cluster} {
      lappend table_faults "line $number: $spare belongs to cluster $spare_cluster, not $cluster"
      continue
    }
    regsub {_\d+$} $role {} role
    set iterm [$inst findITerm $pin]
    if {$role eq "tie"} {
      lappend table_faults "line $number: $spare drives the tie net of its cluster"
    } elseif {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend table_faults "line $number: $spare has no signal pin $pin"
    } elseif {[dict exists $flop_domains $role] && $pin ni {D QN}} {
      lappend table_faults "line $number: $spare $pin must keep its clock or scan connection"
    } elseif {[dict exists $used_pins $spare $pin]} {
      lappend table_faults "line $number: $spare $pin listed twice"
    } else {
      dict set used_pins $spare $pin [list $net $number]
    }
  }
  if {$header eq ""} {
    lappend table_faults "no header line"
  }
  set used_clusters [lsort -integer -unique [lmap spare [dict keys $used_pins] {
    regexp -inline {\d+} $spare
  }]]
  verdict spare_table [expr {[llength $table_faults] == 0}] \
    "$rows rows in $used_file, [dict size $used_pins] spares used, cluster [join $used_clusters {, }], [llength $table_faults] faults"
  list_faults $table_faults
}

# A used spare must hold exactly its listed connections, and none of its signal pins may stay on the tie.
proc listed_faults {inst tie_net} {
  set name [$inst getName]
  set faults {}
  dict for {pin entry} [dict get $::used_pins $name] {
    lassign $entry listed number
    set net [[$inst findITerm $pin] getNet]
    set found [expr {$net eq "NULL" ? "no net" : [string map {\\ {}} [$net getName]]}]
    if {$found ne $listed} {
      lappend faults "$name $pin on $found, line $number lists $listed"
    } elseif {$net eq $tie_net} {
      lappend faults "$name $pin still on its tie, line $number"
    }
  }
  return $faults
}

# spare cells
# Every spare carries the prefix spare_cell_ and its cluster's number. The counts by kind hold from placement to
# the final database. Gates and ties are fixed and dont_touch, with every input on their cluster's tie and the
# output open. Spare flops are fixed and touchable, with D on the tie, SE on the scan-enable tree and the clock
# of the domain that their name gives. A used gate lists every signal pin, a used flop its D and QN, and a used
# flop stays on its chain.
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
  flop_clk_adc SDFHx1 12
  flop_hclk SDFHx1 4
}
set spare_counts [dict create]
set used_counts [dict create]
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
  set used [dict exists $used_pins $name]
  dict incr spare_counts "$kind $cell"
  if {$used} {
    dict incr used_counts "$kind $cell"
  }
  set box [$inst getBBox]
  dict lappend clusters $cluster [list $kind [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $used]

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
    if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      lappend spare_faults "$name SE off the scan-enable tree"
    }
    if {[clock_domain $inst] ne [string range $kind 5 end]} {
      lappend spare_faults "$name clocked by [clock_domain $inst]"
    }
    if {!$used} {
      if {[[$inst findITerm D] getNet] ne $tie_net} {
        lappend spare_faults "$name D off its tie"
      }
      continue
    }
    foreach pin {D QN} {
      if {![dict exists $used_pins $name $pin]} {
        lappend spare_faults "$name $pin not in the table"
      }
    }
    if {![dict exists $chained $name]} {
      lappend spare_faults "$name off the scan chains"
    }
    lappend spare_faults {*}[listed_faults $inst $tie_net]
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
    lappend spare_faults "$name not fixed or not dont_touch"
  }
  if {$used} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && ![dict exists $used_pins $name $pin]} {
        lappend spare_faults "$name $pin not in the table"
      }
    }
    lappend spare_faults {*}[listed_faults $inst $tie_net]
    continue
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
set split {}
foreach {kind cell count} $spare_kinds {
  set found [expr {[dict exists $spare_counts "$kind $cell"] ? [dict get $spare_counts "$kind $cell"] : 0}]
  set used [expr {[dict exists $used_counts "$kind $cell"] ? [dict get $used_counts "$kind $cell"] : 0}]
  lappend split "$kind $used+[expr {$found - $used}]"
  if {$found != $count} {
    lappend count_faults "$kind $found of $count"
  }
}
if {[dict size $spare_counts] != [llength $spare_kinds] / 3} {
  lappend count_faults "[dict size $spare_counts] kinds found"
}
set total [tcl::mathop::+ 0 {*}[dict values $spare_counts]]
set used_total [tcl::mathop::+ 0 {*}[dict values $used_counts]]
verdict spare_counts [expr {[llength $count_faults] == 0}] \
  [format "%d spares in %d clusters, %d used and %d free, %.1f um2 %s" $total [dict size $clusters] $used_total \
  [expr {$total - $used_total}] $spare_area [join $count_faults {, }]]
puts "     used+free by kind: [join $split {, }]"
verdict spare_cells [expr {[llength $spare_faults] == 0}] "[llength $spare_faults] faults"
list_faults $spare_faults

# spare reach
# Manhattan distance from every placed logic cell to the centre of the nearest cluster that still holds a free
# spare of the kind, and for spare flops from every register of their domain. Only free spares count, because a
# later change can use no other. Gates are measured kind by kind and the worst kind is reported. Gates and
# clk_core flops are bound by the cluster grid. clk_adc flops stand only in the ingest band and hclk flops only at
# the register file, while placement spreads the configuration registers over the north middle (about 116 um at
# placement) and puts the first stage of the clk_adc core reset's synchronizer near the north reset pin (112 um in
# runs 31 and CI, 66 um in run 29).
set reach_bounds {gates 40 flop_clk_core 40 flop_clk_adc 125 flop_hclk 125}
set gate_kinds {inverter nand nor aoi oai mux xor buffer buffer_strong hold tie_high tie_low}
set centres [dict create]
dict for {cluster members} $clusters {
  set x [expr {[tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  set free_kinds [lsort -unique [lmap member $members {
    expr {[lindex $member 3] ? [continue] : [lindex $member 0]}
  }]]
  foreach kind $free_kinds {
    dict lappend centres $kind [list $x $y]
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

# Kinds with the same free clusters share one measurement, so a database without used spares measures gates once.
set measured [dict create]
proc longest_reach {kind from} {
  global centres sources measured
  if {![dict exists $centres $kind] || ![dict exists $sources $from]} {
    return 1e18
  }
  set targets [dict get $centres $kind]
  if {[dict exists $measured $from $targets]} {
    return [dict get $measured $from $targets]
  }
  set longest 0
  foreach point [dict get $sources $from] {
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
  dict set measured $from $targets $longest
  return $longest
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set reach_faults {}
set reach_report {}
foreach {kind bound} $reach_bounds {
  set worst $kind
  if {$kind eq "gates"} {
    set longest -1
    set figures {}
    foreach gate_kind $gate_kinds {
      set reach [longest_reach $gate_kind gates]
      lappend figures $reach
      if {$reach > $longest} {
        set longest $reach
        set worst $gate_kind
      }
    }
    if {[llength [lsort -unique $figures]] == 1} {
      set worst $kind
    }
  } else {
    set longest [longest_reach $kind $kind]
  }
  set longest [expr {$longest / double($units)}]
  set label [expr {$worst eq $kind ? $kind : "$kind ($worst)"}]
  if {$longest < 1e9} {
    lappend reach_report [format "%s %.1f um (at most %d)" $label $longest $bound]
  } else {
    lappend reach_report "$label unreached"
  }
  if {$longest > $bound} {
    lappend reach_faults $kind
  }
}
verdict spare_reach [expr {[llength $reach_faults] == 0}] "free spares, [join $reach_report {, }]"

if {[llength $failed]} {
  puts "floorplan check: [llength $failed] failed ([join $failed {, }])"
  exit 1
}
puts "floorplan check: all passed"
