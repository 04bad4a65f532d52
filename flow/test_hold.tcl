# Hold repair in one test mode at one corner, read from the mode's own constraints

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

# one corner
# With both corners loaded, the scan clocks generated at the controllers took the slow latency at the fast
# corner too, and repair chased 850 hold misses that sign-off, one corner at a time, does not see.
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

read_db $build/$::env(INPUT)
source flow/parasitics.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 5 -max_utilization 72 -max_buffer_percent 10

# scan inputs
# The flow's own constraints give the scan inputs no hold relation, so no later stage repairs them. From this
# stage's estimate to sign-off at FF, routing took 11 to 40 ps of their hold in run 31: most on the chains that
# start in the second correlator, whose leaf clock the routed tree delivers later against the mean arrival that
# the port budget counts from. Run 31 then missed by 14.8 ps on scan_in[1] after a repair with 15 ps of margin.
# Only the paths from the scan inputs are left for a second repair with 55 ps of margin, which costs the shift
# paths nothing that matters: their inputs have 6 ns of the scan clock's period.
set other_inputs {}
foreach port [all_inputs] {
  if {![string match {scan_in*} [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [concat [all_registers] [get_cells -hierarchical *u_macro] $other_inputs]
repair_timing -hold -hold_margin 55 -max_utilization 72 -max_buffer_percent 10
report_worst_slack -min

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $build/$::env(OUTPUT)
