# Worst setup and hold of the paths through a metal-only change's nets, in one mode at one corner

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
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/8_eco.spef

set block [ord::get_db_block]
set pins {}
set list [open $build/metal_nets.txt]
while {[gets $list name] >= 0} {
  if {[string match #* $name]} {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
}
close $list

foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    puts "metal paths $mode $corner: $check no path through the change"
    continue
  }
  foreach path [lrange $paths 0 2] {
    puts [format "metal paths %s %s: %s %.1f ps from %s to %s" $mode $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
