# Repair of the antenna enable's cone in one mode: func at all corners, or hold in a test mode at one corner

set build $::env(BUILD)
set mode $::env(MODE)
set database $build/8_eco_edit.odb

# libraries and constraints
# A test mode is timed at one corner per session, since with several loaded the scan clocks generated at the
# controllers take the slow latency at the fast corner too.
if {$mode eq "func"} {
  source flow/eco_timing.tcl
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set corners [list $::env(CORNER)]
  set process [dict get {slow SS fast FF} $::env(CORNER)]
  define_corners $::env(CORNER)
  foreach vt {L R SL} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$release.lib.gz
    }
    read_liberty $build/lib/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_256x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $database
  source flow/parasitics.tcl
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
source flow/antenna_eco_common.tcl
set block [ord::get_db_block]

# parasitics
# Nets that the change touched are estimated from placement, every other net keeps its extraction.
global_route -start_incremental
set changed [read_untouched_parasitics $block $build $corners]

# cone
# Only the new cells, the cells on changed nets and their nets may change. Everything else is dont_touch while
# the repair runs.
set cone [dict create]
foreach inst [$block getInsts] {
  if {[string match antenna_eco_* [$inst getName]]} {
    dict set cone $inst 1
  }
}
dict for {name flag} $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set cone [$iterm getInst] 1
  }
}

# Buffers and inverters pass a changed net on unchanged, so the cells behind them belong to the cone too (run of
# the edit on release 1.3: the hold buffer of g_fold[2].u_fold.write_data[30]/SI behind a lag output lost 0.9 ps).
set frontier [dict keys $cone]
for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
  set next {}
  foreach inst $frontier {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![dict exists $cone [$iterm getInst]]} {
        dict set cone [$iterm getInst] 1
        lappend next [$iterm getInst]
      }
    }
  }
  set frontier $next
}
set cone_nets [dict create]
dict for {inst flag} $cone {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set cone_nets $net 1
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $cone $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $cone_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "antenna_eco $mode: [dict size $changed] changed nets, [dict size $cone] cells and [dict size $cone_nets] nets in the cone"

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
}

# repair
# func gets the margins of the routed ECO stage: 20% of slew and 8 ps of hold. A test mode gets the 5 ps of
# the tree stage's hold repair. Hold is repaired only at endpoints in the cone, and the cells outside it are
# free again for hold, since the resizer cannot buffer in front of a dont_touch load.
if {$mode eq "func"} {
  report_violations before $corners
  repair_design -slew_margin 20
  repair_timing -setup
  set hold_margin 8
} else {
  report_worst_slack -min
  set hold_margin 5
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

set cone_names [dict create]
dict for {inst flag} $cone {
  dict set cone_names [get_full_name [get_cells [$inst getName]]] 1
}
set outside {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![dict exists $cone_names [string range $name 0 [expr {[string last / $name] - 1}]]]} {
    lappend outside $pin
  }
}
if {[llength $outside]} {
  set_false_path -hold -to $outside
}
puts "antenna_eco $mode: [llength $outside] hold endpoints below the margin outside the cone, left alone\
  ([join [lmap pin $outside {get_full_name $pin}]])"
repair_timing -hold -hold_margin $hold_margin

# Endpoints that repair_timing leaves (RSZ-0064) get a buffer in front of the pin, as in the routed ECO stage.
set leftover 0
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  if {![llength $endpoints]} {
    break
  }
  foreach pin $endpoints {
    incr leftover
    puts "antenna_eco $mode: hold buffer in front of [get_full_name $pin]"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name antenna_eco_${mode}_hold_$leftover \
      -net_name antenna_eco_${mode}_hold_net_$leftover
  }
  repair_timing -hold -hold_margin $hold_margin
}

foreach net $held_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# legalization
# Only new and resized cells move, with two sites clear on each side, as in the edit.
proc legalize {block placed} {
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]] &&
        ![string match antenna_eco_* $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving $inst
    }
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst 2 2
  }
  detailed_placement
  foreach inst $moving {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  return [llength $moving]
}

puts "antenna_eco $mode: [legalize $block $placed] new, resized or cone cells legalized"
set changed [read_untouched_parasitics $block $build $corners]

# hold on the extraction
# Timed again with the extracted nets, some cone endpoints still miss hold (run of the edit on release 1.3:
# active[289]/SI at -12 ps at FF, which the resizer had passed). Each gets a buffer in front, up to three rounds.
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $cone_names [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      lappend endpoints $pin
    }
  }
  if {![llength $endpoints]} {
    break
  }
  foreach pin $endpoints {
    incr leftover
    puts "antenna_eco $mode: hold buffer in front of [get_full_name $pin] after extraction"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name antenna_eco_${mode}_hold_$leftover \
      -net_name antenna_eco_${mode}_hold_net_$leftover
  }
  legalize $block $placed
  set changed [read_untouched_parasitics $block $build $corners]
}

puts "antenna_eco $mode: [dict size $changed] changed nets after repair"
if {$mode eq "func"} {
  report_violations after $corners
} else {
  report_worst_slack -min
}
write_db $database
