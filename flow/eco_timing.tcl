# Corners, constraints and violation report shared by the two ECO sessions

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

# slow, typical and fast corners
# Sign-off times hold at TT as well, so a typical corner joins the two of flow/setup.tcl here.
set corners {slow typical fast}
define_corners {*}$corners
foreach {corner process} {slow SS typical TT fast FF} {
  foreach vt {L R SL} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $build/lib/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_256x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $database
source flow/parasitics.tcl
set ::clock_tree_built 1
source flow/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc report_violations {stage corners} {
  set violations 0
  foreach corner $corners {
    foreach {check delay} {hold min setup max} {
      set worst {}
      set count 0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 \
          -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < 0} {
          incr count
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] \
          slack]
      }
      puts [format "eco %s: %s %s worst %.1f ps, %d endpoints below zero" $stage $check $corner $worst $count]
      incr violations $count
    }
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco %s: %d slew and %d capacitance violations" $stage $slew $capacitance]
  return [expr {$violations + $slew + $capacitance}]
}

source flow/nets.tcl
