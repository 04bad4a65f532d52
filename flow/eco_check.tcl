# Closing check of the ECO stage's routed block in one mode at one corner, on the stage's extraction

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]

define_corners $corner
foreach vt {L R SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$release.lib.gz
  }
  read_liberty $build/lib/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/8_eco.odb
# The port budgets count from the tree's mean arrival only once the tree is built (signoff's sdc.tcl).
set ::clock_tree_built 1
# SDC names another constraints file, as the check's fault case does
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
read_spef $build/8_eco.spef

# setup and hold
set failures 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set below [llength [lsearch -all -inline -not [lmap path $paths {expr {[get_property $path slack] < 0}}] 0]]
  set worst [get_property [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0] slack]
  puts [format "eco check %s %s: %s worst %.1f ps, %d endpoints below zero" $mode $corner $check $worst $below]
  incr failures $below
}

# slew and capacitance on the changed nets
# Sign-off judges every net on these. The flow's own limits are tighter, so only the nets that the stage
# routed are judged here, to avoid failing on old nets that sign-off passes.
set changed [dict create]
set list [open $build/8_eco_nets.txt]
while {[gets $list line] >= 0} {
  if {[lindex $line 1]} {
    dict set changed [lindex $line 0] 1
  }
}
close $list
set block [ord::get_db_block]
set changed_pins [dict create]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        dict set changed_pins [get_full_name $pin] 1
      }
    }
  }
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set report [utl::teeStringEnd]
set electrical 0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack] && [dict exists $changed_pins $pin]} {
    puts "eco check $mode $corner: violation at $pin (slack $slack)"
    incr electrical
  }
}
puts "eco check $mode $corner: [dict size $changed] changed nets, $electrical slew or capacitance violations on them"
incr failures $electrical
if {$failures} {
  exit 1
}
