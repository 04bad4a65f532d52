# Repair of an edit's cone on the routed block in one mode: func at all corners, or hold in a test mode at one corner

set build $::env(BUILD)
set mode $::env(MODE)
if {$mode eq "func"} {
  set database $build/8_eco_edit.odb
} else {
  set database $build/8_eco_repair.odb
}

# libraries and constraints
# A test mode is timed at one corner per session, since with several loaded the scan clocks generated at the
# controllers take the slow latency at the fast corner too.
if {$mode eq "func"} {
  source flow/eco_timing.tcl
  set label func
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
  source flow/nets.tcl
  set label ${mode}_$::env(CORNER)
}
set block [ord::get_db_block]

# cells of the edit
# The edit lists its new and changed cells in 8_eco_changed.txt. Buffers that an earlier session of this stage
# added carry the prefix eco_repair_ and join them. A listed name that the edit did not leave in the database
# stops the func session, because it is a fault of the edit. Later sessions only count such names, since the
# func repair may have removed a listed buffer.
set listed [dict create]
set missing {}
set list [open $build/8_eco_changed.txt]
while {[gets $list name] >= 0} {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  if {[$block findInst $name] eq "NULL"} {
    lappend missing $name
  } else {
    dict set listed $name 1
  }
}
close $list
if {[llength $missing] && $mode eq "func"} {
  puts "eco repair $mode: [llength $missing] listed cells are not in the edited database ([lrange $missing 0 4])"
  exit 1
}
foreach inst [$block getInsts] {
  if {[string match eco_repair_* [$inst getName]]} {
    dict set listed [$inst getName] 1
  }
}
puts "eco repair $mode: [dict size $listed] listed or earlier repair cells, [llength $missing] listed names gone"

# parasitics
# Nets that the edit touched are estimated from placement, every other net keeps its extraction.
proc read_untouched_parasitics {block build corners} {
  set changed [changed_nets $block $build/8_eco_routed.txt]
  set list [open $build/8_eco_changed_nets.txt w]
  puts $list [join [dict keys $changed] "\n"]
  close $list
  exec python3 flow/spef_without.py $build/8_route.spef $build/8_eco_changed_nets.txt $build/8_eco_untouched.spef \
    >@ stdout
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/8_eco_untouched.spef
  }
  return $changed
}

global_route -start_incremental
set changed [read_untouched_parasitics $block $build $corners]

# cone
# Only the listed cells, the cells on changed nets and their nets may change. Everything else is dont_touch while
# the repair runs.
set cone [dict create]
dict for {name flag} $listed {
  dict set cone [$block findInst $name] 1
}
dict for {name flag} $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set cone [$iterm getInst] 1
  }
}

# Buffers and inverters pass a changed net on unchanged, so the cells behind them belong to the cone too (antenna
# enable on release 1.3: the hold buffer of g_fold[2].u_fold.write_data[30]/SI behind a lag output lost 0.9 ps).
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
puts "eco repair $mode: [dict size $changed] changed nets, [dict size $cone] cells and [dict size $cone_nets] nets\
  in the cone"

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
puts "eco repair $mode: [llength $outside] hold endpoints below the margin outside the cone, left alone\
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
    puts "eco repair $mode: hold buffer in front of [get_full_name $pin]"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_repair_${label}_hold_$leftover \
      -net_name eco_repair_${label}_hold_net_$leftover
  }
  repair_timing -hold -hold_margin $hold_margin
}

foreach net $held_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# legalization
# Only listed, new and resized cells move, with two sites clear on each side, as in the routed ECO stage.
proc legalize {block placed listed} {
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]] &&
        ![dict exists $listed $name]} {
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

puts "eco repair $mode: [legalize $block $placed $listed] listed, new or resized cells legalized"
set changed [read_untouched_parasitics $block $build $corners]

# hold on the extraction
# Timed again with the extracted nets, some cone endpoints still miss hold (antenna enable on release 1.3:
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
    puts "eco repair $mode: hold buffer in front of [get_full_name $pin] after extraction"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_repair_${label}_hold_$leftover \
      -net_name eco_repair_${label}_hold_net_$leftover
  }
  legalize $block $placed $listed
  set changed [read_untouched_parasitics $block $build $corners]
}

puts "eco repair $mode: [dict size $changed] changed nets after repair"
if {$mode eq "func"} {
  report_violations after $corners
} else {
  report_worst_slack -min
}
write_db $build/8_eco_repair.odb
