# Spare cells for metal-only changes, sourced right after global placement

set block [ord::get_db_block]
set database [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# logic bands
# The bands are the stretches of core between the macro columns and their 2.16 um halos. Fold 1 and fold 2 abut,
# so no band lies between them.
set halo [expr {round(2.16 * $dbu)}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
}
set bands {}
set left [$core xMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {$low - $left >= 4 * $dbu} {
    lappend bands [list $left $low]
  }
  set left [expr {max($left, $high)}]
}
if {[$core xMax] - $left >= 4 * $dbu} {
  lappend bands [list $left [$core xMax]]
}

proc band_of {x} {
  set best {}
  set best_distance 1e18
  foreach band $::bands {
    lassign $band low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$distance < $best_distance} {
      set best $band
      set best_distance $distance
    }
  }
  return $best
}

# clock domains
# A register's domain is the controller that its clock net leads back to, through clock gates and buffers. The
# ungated net of a domain is the controller's output net with the most register loads.
set controllers {u_occ_core clk_core u_occ_adc clk_adc u_bus_clock_mux hclk}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Before the tree a domain's clock net has thousands of sinks, so each net's answer is kept.
set ::controller_cache [dict create]

proc controller_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![dict exists $::controller_cache $key]} {
    dict set ::controller_cache $key [trace_controller $net]
  }
  return [dict get $::controller_cache $key]
}

proc trace_controller {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(u_occ_core|u_occ_adc|u_bus_clock_mux)\.} [plain_name $inst] -> controller]} {
      return [list $controller [expr {$depth == 0}]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domain_registers [dict create]
set ungated_loads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set found [controller_of $clock_net]
  if {$found eq ""} {
    continue
  }
  lassign $found controller direct
  set domain [dict get $controllers $controller]
  dict lappend domain_registers $domain $inst
  if {$direct} {
    dict update ungated_loads $domain loads {
      dict incr loads $clock_net
    }
  }
}
set clock_nets [dict create]
foreach domain [dict keys $ungated_loads] {
  set loads [dict get $ungated_loads $domain]
  set busiest [lindex [lsort -integer -decreasing -stride 2 -index 1 $loads] 0]
  dict set clock_nets $domain $busiest
}
foreach domain {clk_core clk_adc hclk} {
  if {![dict exists $clock_nets $domain]} {
    error "no ungated clock net of $domain"
  }
  puts "spares: $domain flops on [[dict get $clock_nets $domain] getName]"
}

proc centroid_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# cluster sites
# A grid of about 28 um across each band and five rows of clusters over the core's height. The register file,
# fold control, estimator and detector get one more cluster each at the centre of their cells, since most late
# control changes land there. The register file's cluster stands at the centre of the hclk registers, and only it
# gets hclk flops. clk_adc flops go only into the clusters of the ingest band, the band at the ADC pins.
set sites {}
set cluster_rows 5
set pitch [expr {28 * $dbu}]
set height [expr {[$core yMax] - [$core yMin]}]
set adc_pin [[lindex [[$block findBTerm adc_valid] getBPins] 0] getBBox]
set ingest_band [band_of [$adc_pin xMax]]
foreach band $bands {
  lassign $band low high
  set columns [expr {max(1, round(double($high - $low) / $pitch))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $cluster_rows} {incr row} {
      set x [expr {$low + round(($column + 0.5) * ($high - $low) / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $height / $cluster_rows)}]
      lappend sites [list $x $y [expr {$band eq $ingest_band ? "clk_adc" : ""}]]
    }
  }
}
set unit_members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_regs|u_fold_ctrl|u_cophase|u_detect)\.} [plain_name $inst] -> unit]} {
    dict lappend unit_members $unit $inst
  }
}
foreach unit {u_regs u_fold_ctrl u_cophase u_detect} {
  if {![dict exists $unit_members $unit]} {
    error "no cells of $unit"
  }
  set members [dict get $unit_members $unit]
  if {$unit eq "u_regs"} {
    set members [dict get $domain_registers hclk]
  }
  lassign [centroid_of $members] x y
  lassign [band_of $x] low high
  set x [expr {($high - $low) < 16 * $dbu ? ($low + $high) / 2 : max($low + 8 * $dbu, min($high - 8 * $dbu, $x))}]
  lappend sites [list $x $y [expr {$unit eq "u_regs" ? "hclk" : ""}]]
  puts [format "spares: extra cluster for %s at %.1f %.1f um" $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# clk_adc flops beyond the ingest band
# Placement pulls the first stage of the clk_adc core reset's synchronizer toward the core reset pin in the north
# middle, over 120 um from the ingest band. The cluster nearest the clk_adc register farthest from the ingest
# band's clusters therefore gets clk_adc flops too.
proc site_distance {site x y} {
  return [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
}
set adc_sites [lsearch -all -inline -index 2 $sites clk_adc]
set farthest {}
set farthest_distance -1
foreach inst [dict get $domain_registers clk_adc] {
  lassign [centroid_of [list $inst]] x y
  set nearest [tcl::mathfunc::min {*}[lmap site $adc_sites {site_distance $site $x $y}]]
  if {$nearest > $farthest_distance} {
    set farthest_distance $nearest
    set farthest [list $x $y [$inst getName]]
  }
}
lassign $farthest x y name
set best -1
set best_distance 1e18
foreach index [lsearch -all -not -index 2 $sites clk_adc] {
  set distance [site_distance [lindex $sites $index] $x $y]
  if {$distance < $best_distance} {
    set best $index
    set best_distance $distance
  }
}
lset sites $best 2 [concat [lindex $sites $best 2] clk_adc]
puts [format "spares: clk_adc flops also in cluster %d, %.1f um from %s" $best [expr {$best_distance / double($dbu)}] $name]

# cluster contents
# The library has no MUX2, so a datapath select takes an AO22 and an inverter. HB1xp67 is don't-use for repair
# but serves a hand-made hold fix.
set gate_mix {
  inverter INVx2_ASAP7_75t_R 3
  nand NAND2x1_ASAP7_75t_R 3
  nor NOR2x1_ASAP7_75t_R 3
  aoi AOI22x1_ASAP7_75t_R 1
  oai OAI22x1_ASAP7_75t_R 1
  mux AO22x1_ASAP7_75t_R 2
  xor XOR2x1_ASAP7_75t_R 1
  buffer BUFx2_ASAP7_75t_R 1
  buffer_strong BUFx4f_ASAP7_75t_R 1
  hold HB1xp67_ASAP7_75t_R 1
  tie_high TIEHIx1_ASAP7_75t_L 1
  tie_low TIELOx1_ASAP7_75t_L 1
}
set flop_mix {clk_core 2 clk_adc 2 hclk 4}
set flop_master [spare_master SDFHx1_ASAP7_75t_L]
set flop_names {clk_core core_flop clk_adc adc_flop hclk bus_flop}

# rows and what is fixed on them
# Spares are fixed at legal sites before legalization, so they may only avoid the taps and each other. Cells
# of a cluster keep one free site between them, which leaves room for pin access.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_spot {row x width} {
  set box [$row getBBox]
  set origin [$box xMin]
  set step $::site_width
  set x [expr {$origin + int(ceil(double(max($x, $origin) - $origin) / $step)) * $step}]
  set taken [expr {[dict exists $::occupied [$box yMin]] ? [dict get $::occupied [$box yMin]] : {}}]
  while {$x + $width <= [$box xMax]} {
    set clash 0
    foreach span $taken {
      lassign $span low high
      if {$x < $high + $step && $low < $x + $width + $step} {
        set clash 1
        set x [expr {$origin + int(ceil(double($high + $step - $origin) / $step)) * $step}]
        break
      }
    }
    if {!$clash} {
      dict lappend ::occupied [$box yMin] [list $x [expr {$x + $width}]]
      return $x
    }
  }
  return -1
}

# Cells of a cluster are shared over the four rows nearest its site, each row's share centred on the site. Cells
# that find no room go on to the next nearest row.
proc place_cluster {insts x y} {
  set candidates {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x} {
      lappend candidates [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    }
  }
  set share [expr {int(ceil([llength $insts] / 4.0))}]
  foreach item [lsort -integer -index 1 $candidates] {
    set row [lindex $item 0]
    set part [lrange $insts 0 $share-1]
    set insts [lrange $insts $share end]
    set width 0
    foreach inst $part {
      incr width [expr {[[$inst getMaster] getWidth] + $::site_width}]
    }
    set cursor [expr {$x - $width / 2}]
    foreach inst $part {
      set spot [free_spot $row $cursor [[$inst getMaster] getWidth]]
      if {$spot < 0} {
        lappend insts $inst
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $spot [[$row getBBox] yMin]
      set cursor [expr {$spot + [[$inst getMaster] getWidth] + $::site_width}]
    }
    if {![llength $insts]} {
      return
    }
  }
  error "no room for [llength $insts] spare cells near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um"
}

# clusters
set scan_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable [[$scan_port_buffer findITerm Y] getNet]
set gates {}
set tie_nets {}
set flops {}
set index 0
foreach site $sites {
  lassign $site x y extra_domain
  set prefix spare_cell_$index
  set members {}

  set driver [odb::dbInst_create $block [spare_master TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$driver findITerm L] connect $tie_net
  lappend tie_nets $tie_net
  lappend members $driver
  lappend gates $driver

  foreach {kind cell count} $gate_mix {
    for {set number 0} {$number < $count} {incr number} {
      set gate [odb::dbInst_create $block [spare_master $cell] ${prefix}_${kind}_$number]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $gate
      lappend gates $gate
    }
  }

  set domains [concat clk_core $extra_domain]
  foreach domain $domains {
    for {set number 0} {$number < [dict get $flop_mix $domain]} {incr number} {
      set name ${prefix}_[dict get $flop_names $domain]_$number
      set flop [odb::dbInst_create $block $flop_master $name]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm CLK] connect [dict get $clock_nets $domain]
      [$flop findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
      lappend members $flop
      lappend flops $flop
    }
  }

  place_cluster $members $x $y
  incr index
}

# fixing and protection
# Supplies are connected before dont_touch is set, since global_connect skips a dont_touch cell. Flops stay
# touchable, because the tree builder and the restitching rewire their clock and scan pins.
global_connect
foreach gate $gates {
  $gate setPlacementStatus LOCKED
  $gate setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
foreach flop $flops {
  $flop setPlacementStatus FIRM
}

set area 0.0
set kinds [dict create]
foreach inst [concat $gates $flops] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr kinds [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
}
puts [format "spares: %d clusters, %d gates and ties, %d flops, %.1f um2" [llength $sites] [llength $gates] \
  [llength $flops] $area]
puts "spares by cell: $kinds"
