# Floorplan: outline, macro columns, keep-outs, pins and taps

source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_verilog $build/synth.v
link_design lishui_acq

# netlist clean-up
# Ties are split before the synthesis buffers go, since one tie may drive several of them.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
remove_buffers

# The fold's adders keep their prefix nets, and ABC then drives some readers of a kept net from a gate of the
# other polarity, which leaves the kept net's own driver without a load. Such gates are removed, repeatedly,
# since each removal can leave its driver unloaded in turn.
set block [ord::get_db_block]
set unloaded 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|TIE)} [$master getName]]
        || [string match spare_cell_* [$inst getName]]} {
      continue
    }
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {![llength $outputs]} {
      continue
    }
    set loaded 0
    foreach pin $outputs {
      set net [$pin getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {!$loaded} {
      foreach pin $outputs {
        set net [$pin getNet]
        $pin disconnect
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr unloaded
      set changed 1
    }
  }
}
puts "$unloaded gates without loads removed"

# content
# Flops are counted at the size of the scan flops that replace them in the next stage.
set block [ord::get_db_block]
set database [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$database findMaster SDFH${size}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# growth and taps
# Run 37, the first routing of release 1.7's flow, synthesized 12,346 um2 of cells, counted as above, and routed
# 13,329 um2 with its spares, repair, clock-tree and hold cells, so routing adds 8.0%. Release 1.5 added 9.35%,
# before hold repair took the delay cell. Taps take 0.65% of the core outside the macros, as in release 1.5.
set growth 1.080
set tap_share 0.0065
set routed_area [expr {$cell_area * $growth}]

# outline
# The core is sized for 56% of the routed content at about 1.6:1. It is never lower than 172.8 um, the first
# height on the grid that holds two stacked macros with a blocked gap between them. Heights are whole multiples of 2.16 um and widths of 0.432 um,
# so that rows, sites and the M4 and M5 tracks of the macro pins line up. EXTRA_COLUMNS widens the core by that
# many columns, for the floorplan check's fault case only.
set utilization 0.56
set aspect 1.6
set margin 2.16
set core_area [expr {($routed_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]
set core_height [expr {max(round(sqrt($core_area / $aspect) / 2.16), ceil(172.0 / 2.16)) * 2.16}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
if {[info exists ::env(EXTRA_COLUMNS)]} {
  set core_width [expr {$core_width + 0.432 * $::env(EXTRA_COLUMNS)}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set expected_utilization [expr {($routed_area + $macro_area + $tap_share * ($core_width * $core_height - $macro_area)) \
  / ($core_width * $core_height)}]
puts [format "content: cells %.0f um2 synthesized, %.0f um2 expected routed, macros %.0f um2, core needed %.0f um2" \
  $cell_area $routed_area $macro_area $core_area]
puts [format "core %.3f x %.3f um (%.2f:1), die %.3f x %.3f um (%.0f um2), expected utilization %.2f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {100 * $expected_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# unit areas
# Each band is sized for the cells of its units in this netlist, counted as above. Cells of no band (the
# register file, the clock controllers and the core resets) go to a strip along the north edge of the western
# bands, under the AHB and test pins.
source flow/units.tcl
set unit [cell_units $block]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$database findMaster SDFH${size}_ASAP7_75t_$vt]
  }
  set id [$inst getId]
  set name [expr {[dict exists $unit $id] ? [dict get $unit $id] : "none"}]
  if {![dict exists $unit_area $name]} {
    dict set unit_area $name 0.0
  }
  dict set unit_area $name [expr {[dict get $unit_area $name] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# macro columns, west to east
# The data flow runs from the ADC pins through the fold and correlator bands to the estimator. The sequencer
# writes the channel responses by read-modify-write and the detector reads them, so both sit in the band that the
# channel-response column faces. Fold 1 and fold 2 stand back to back, and bank A of each fold sits on top of
# bank B. The output band behind the channel-response column holds only the result port's buffers, so it has a
# fixed width and no units.
set columns {
  band ingest {u_ingest u_dc_trim u_adc_reset u_adc_core_reset u_core_adc_reset}
  fold 0 MY
  band antennas_0_1 {g_fold[0] g_fold[1] g_corr[0] g_corr[1]}
  fold 1 R0
  fold 2 MY
  band antennas_2_3 {g_fold[2] g_fold[3] g_corr[2] g_corr[3] u_fold_ctrl}
  fold 3 R0
  band estimator {u_cophase}
  band detector {u_corr_seq u_detect}
  response {} R0
  band output {}
}
set output_width 8.64
set strip_bands {ingest antennas_0_1 antennas_2_3 estimator}
set fold_master [$database findMaster fakeram_256x128]
set response_master [$database findMaster fakeram7_256x256]
set fold_width [ord::dbu_to_microns [$fold_master getWidth]]
set response_width [ord::dbu_to_microns [$response_master getWidth]]
set macro_height [ord::dbu_to_microns [$fold_master getHeight]]

# band widths
# Every band gets the same density over its rows, which stop 2.16 um short of each side that the band shares with
# another column, so a lane of 4.32 um is left between the estimator and detector bands. The free cells fill the
# north strip at that density too, so its height is the core height times their share of the strip bands' cells.
set halo 2.16
set last [expr {[llength $columns] - 3}]
set band_area [dict create]
set band_halos [dict create]
set banded 0.0
set halos 0
set index 0
foreach {kind name value} $columns {
  if {$kind eq "band"} {
    set area 0.0
    foreach member $value {
      if {[dict exists $unit_area $member]} {
        set area [expr {$area + [dict get $unit_area $member]}]
        dict unset unit_area $member
      }
    }
    dict set band_area $name $area
    set banded [expr {$banded + $area}]
    set count [expr {($index > 0) + ($index < $last)}]
    dict set band_halos $name $count
    incr halos $count
  }
  incr index 3
}
set free_area 0.0
dict for {name area} $unit_area {
  set free_area [expr {$free_area + $area}]
}
set strip_area 0.0
foreach name $strip_bands {
  set strip_area [expr {$strip_area + [dict get $band_area $name]}]
}
set strip_height [expr {$core_height * $free_area / ($strip_area + $free_area)}]
# The output band's one halo lies inside its fixed width.
set rows_width [expr {$core_width - 4 * $fold_width - $response_width - $output_width - ($halos - 1) * $halo}]
set density [expr {($banded + $free_area) / ($rows_width * $core_height)}]
puts [format "bands: %.0f um2 of cells in bands, %.0f um2 free, density %.1f%%, north strip %.2f um" \
  $banded $free_area [expr {100 * $density}] $strip_height]

set x $margin
set bottom $margin
set top [expr {$margin + $core_height - $macro_height}]
set macro_columns {}
set bands {}
set previous band
foreach {kind name value} $columns {
  switch $kind {
    band {
      set height [expr {$name in $strip_bands ? $core_height - $strip_height : $core_height}]
      set rows [expr {[dict get $band_area $name] / $density / $height}]
      if {$value eq ""} {
        set rows [expr {$output_width - $halo}]
      }
      set left [expr {$x > $margin ? $x + $halo : $x}]
      set right [expr {min($left + $rows, $margin + $core_width)}]
      set width [expr {$rows + [dict get $band_halos $name] * $halo}]
      set x [expr {$x + $width}]
      lappend bands [list $name $value $left $right [expr {$margin + $height}]]
      puts [format "band %-13s %6.2f um, %5.0f um2 of cells" $name $width [dict get $band_area $name]]
      set previous band
      continue
    }
    fold {
      set master $fold_master
      set prefix "g_fold\[$name\]."
    }
    response {
      set master $response_master
      set prefix "g_chresp"
    }
  }
  set stack {}
  foreach inst [$block getInsts] {
    set hierarchy [string map {\\ {}} [$inst getName]]
    if {[$inst getMaster] eq $master && [string first $prefix $hierarchy] == 0} {
      lappend stack [$inst getName]
    }
  }
  set stack [lsort -dictionary $stack]
  if {[llength $stack] != 2} {
    error "column $kind $name: expected two macros, found [llength $stack]"
  }
  if {$previous eq "band"} {
    set x [expr {round($x / 0.432) * 0.432}]
  }
  foreach name_in_stack $stack y [list $top $bottom] {
    set inst [$block findInst $name_in_stack]
    $inst setOrient $value
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
  }
  lappend macro_columns [list $x [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]]
  set x [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]
  set previous macro
}

# keep-outs
# Rows stop 2.16 um from every macro edge. The gap between the banks of a column is blocked for placement, and
# its vertical halo removes the rows there, which no cell could reach.
set gap_bottom [expr {$bottom + $macro_height}]
set gap_top $top
foreach column $macro_columns {
  lassign $column left right
  create_blockage -region [list [expr {$left - $halo}] $gap_bottom [expr {$right + $halo}] $gap_top]
}
set halo_y [expr {max($halo, ($gap_top - $gap_bottom) / 2 + 0.27)}]

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo_y

# band regions
# Placement puts the cells of each band's units into its region for global placement and lifts the regions
# before repair, so that the bands guide the placer without binding the later moves.
foreach band $bands {
  lassign $band name units left right upper
  if {$units eq ""} {
    continue
  }
  set region [odb::dbRegion_create $block band_$name]
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $margin] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $upper]
  odb::dbStringProperty_create $region units $units
  puts [format "region band_%-13s x %.2f to %.2f, y to %.2f um" $name $left $right $upper]
}

# pins by interface
# ADC on the west edge, result on the east edge. The AHB pins take the west half of the north edge, and the
# core clock, its reset, clk_scan and the test ports stand together at its middle. An ordered group keeps its
# list order along its edge, lowest coordinate first, and the two north regions don't overlap, so the order on
# every edge stays the same on any outline.
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}
set north_middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names clk_adc rst_adc_n adc_valid adc_data*] \
  -region left:* -group -order
set_io_pin_constraint -pin_names [port_names res_data* res_valid res_ready] \
  -region right:* -group -order
set_io_pin_constraint -pin_names [port_names hclk hresetn hsel hready hwrite htrans* hsize* haddr* hwdata* \
  hrdata* hreadyout hresp] -region top:[expr {$margin + 10}]-[expr {$north_middle - 10}] -group -order
set_io_pin_constraint -pin_names [port_names rst_core_n clk_core clk_scan test_mode scan_en test_occ_sel* \
  scan_in* scan_out*] -region top:[expr {$north_middle - 5}]-[expr {$north_middle + 40}] -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# report
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * 0.27}]
  }
}
puts [format "utilization %.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2 of core)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}] \
  $cell_area $tap_area $macro_area [expr {$core_width * $core_height}]]

# The fault case of the floorplan check writes its database elsewhere.
if {[info exists ::env(FLOORPLAN_OUTPUT)]} {
  write_db $::env(FLOORPLAN_OUTPUT)
} else {
  write_db $build/2_floorplan.odb
}
