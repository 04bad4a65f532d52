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

# expected utilization
# Scan and repair added 3.0% to the synthesized cell area at placement in run 19, and the clock trees, hold
# buffers and routing repair 7.1% in run 17, so 10% is added for the figure that routing should end with. Taps
# take about 0.5% of the area outside the macros.
set growth 1.10
set tap_share 0.005
set placed_area [expr {$cell_area * $growth}]

# outline
# Die and core are release 1.3's, so that chip integration and the pins of the LEF abstract stand. The
# utilization follows from the content and is reported, and the floorplan check holds the outline and the pins.
# EXTRA_COLUMNS widens the core by that many 0.432 um columns, for the check's fault case only.
set margin 2.16
set core_width 297.216
set core_height 185.760
if {[info exists ::env(EXTRA_COLUMNS)]} {
  set core_width [expr {$core_width + 0.432 * $::env(EXTRA_COLUMNS)}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set expected_utilization [expr {($placed_area + $macro_area + $tap_share * ($core_width * $core_height - $macro_area)) \
  / ($core_width * $core_height)}]
puts [format "content: cells %.0f um2 synthesized, %.0f um2 expected placed, macros %.0f um2" \
  $cell_area $placed_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, expected utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $expected_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro columns, west to east
# Each macro column faces its pins to a logic band. Fold 1 and fold 2 stand back to back, and bank A of each
# fold sits on top of bank B. Bands take the width left over in the plan's proportions.
set fold_master [$database findMaster fakeram_256x128]
set response_master [$database findMaster fakeram7_256x256]
set fold_width [ord::dbu_to_microns [$fold_master getWidth]]
set response_width [ord::dbu_to_microns [$response_master getWidth]]
set macro_height [ord::dbu_to_microns [$fold_master getHeight]]
set columns {
  band ingest 15
  fold 0 MY
  band antennas_0_1 50
  fold 1 R0
  fold 2 MY
  band antennas_2_3 50
  fold 3 R0
  band estimator 45
  response {} R0
  band output 15
}
set band_total 0.0
foreach {kind name value} $columns {
  if {$kind eq "band"} { set band_total [expr {$band_total + $value}] }
}
set band_scale [expr {($core_width - 4 * $fold_width - $response_width) / $band_total}]

set x $margin
set bottom $margin
set top [expr {$margin + $core_height - $macro_height}]
set macro_columns {}
set previous band
foreach {kind name value} $columns {
  switch $kind {
    band {
      set width [expr {$value * $band_scale}]
      puts [format "band %-13s %6.2f um" $name $width]
      set x [expr {$x + $width}]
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
set halo 2.16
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

# pins by interface
# ADC on the west edge, result on the east edge. The AHB pins take the west half of the north edge, and the
# core clock, its reset, clk_scan and the test ports stand together at its middle.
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
