# Placement: timing-driven global placement, repair at the slow corner and legalization

source flow/setup.tcl
read_db $build/4_pdn.odb
source flow/parasitics.tcl
source flow/timing.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Placement repair splits every net above 48 loads. Extraction put the two nets that it had left at 61 and 88
# loads 22% over their global-route slew and 15% over the limit (run 21). The later stages have no such limit,
# since their repair split the enables of the cloned clock gates into branches of 1 ns slew. Sign-off's
# constraints set no fanout limit.
set_max_fanout 48 [current_design]

# The scan enable is left free in the flow, so that its net gets a buffer tree and shift paths get repair.
unset_case_analysis [get_ports scan_en]

# port buffers
# The clock ports get SLVT buffers, since the clock path up to the controllers counts against the insertion budget.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
# buffer_ports skips inputs held by case analysis
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_buffer
foreach clock_port {clk_core clk_adc hclk clk_scan} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set loads [$net getITerms]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [[$first getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
    $first swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  } else {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name ${clock_port}_buffer
  }
}

# band guides
# The floorplan's regions hold their units' cells through a first, rough global placement. A region is a fence
# for the placer, so the regions go before the timing-driven placement, which starts from the banded cells and
# lets them settle across the band edges.
source flow/units.tcl
set unit [cell_units [ord::get_db_block]]

# Port buffers stay out of the bands. Guided with the unit behind them, the result port's res_valid buffer
# ended 62 um from its pin, and the timing model's clock-to-output then read 10 ps off the block's (run 30).
set port_buffers [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set port_buffers [$inst getId] [list $inst $bterm]
    }
  }
}
set band_of [dict create]
foreach region [[ord::get_db_block] getRegions] {
  set group [odb::dbGroup_create $region [$region getName]]
  foreach name [[odb::dbStringProperty_find $region units] getValue] {
    dict set band_of $name $group
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set id [$inst getId]
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} || [dict exists $port_buffers $id]} {
    continue
  }
  if {[dict exists $unit $id] && [dict exists $band_of [dict get $unit $id]]} {
    [dict get $band_of [dict get $unit $id]] addInst $inst
  }
}
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    puts "[$group getName]: [llength [$group getInsts]] cells"
  }
}

# The placer counts every placement blockage against the area of each region, wherever it lies, so the blockages
# in the macro gaps, which have no rows anyway, are lifted for the banded placement.
set gaps {}
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  lappend gaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.60 -pad_left 1 -pad_right 1 -overflow 0.3

foreach gap $gaps {
  odb::dbBlockage_create [ord::get_db_block] {*}$gap
}
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The rough placement pulls the port buffers towards their units too, so they go back beside their pins.
proc port_buffers_to_pins {port_buffers} {
  set core [[ord::get_db_block] getCoreArea]
  dict for {id buffer} $port_buffers {
    lassign $buffer inst bterm
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax]) / 2 - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax]) / 2 - $height / 2))}]
    $inst setLocation $x $y
  }
}
port_buffers_to_pins $port_buffers

# global placement
# The timing-driven placement pulls a port buffer toward its driver as well: on release 1.7's outline it left the
# hrdata[0] buffer 48 um from its pin, and the fast func model's output arc read 6.9 ps off the block's (run 39).
# The buffers therefore go back beside their pins once more, and legalization puts them on rows.
global_placement -timing_driven -skip_initial_place -density 0.60 -pad_left 1 -pad_right 1
port_buffers_to_pins $port_buffers

# spare cells, ahead of the chains so that the spare flops are stitched
source flow/spares.tcl

# scan chains
source flow/stitch.tcl

# scan-enable tree
# Left to repair, the scan enable's loads were chained through 25 buffers, 2.9 ns at SS against the 3 ns that
# capture allows it inside the block.
source flow/scan_enable_tree.tcl

# repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70

# legalization
detailed_placement

# Legalization moves cells off their repaired spots, so timing is repaired once more and legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose

# report
estimate_parasitics -placement
source flow/report_place.tcl

# Buffers that repair had put in front of SI pins drive nothing once the chains are stitched. They go last,
# since the resizer fails on a buffer of its own that was destroyed behind its back in the same session.
source flow/unloaded_buffers.tcl
puts "[remove_unloaded_buffers [ord::get_db_block]] unloaded buffers removed"

write_db $build/5_place.odb
write_verilog $build/5_place.v
