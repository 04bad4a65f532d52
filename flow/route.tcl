# Global routing with repair, then detailed routing on M2 to M7

source flow/setup.tcl
read_db $build/7_cts.odb
source flow/parasitics.tcl
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source flow/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# global routing
# Signals never go above M7. Clocks start at M4, above the pin layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/8_congestion.rpt -verbose

# repair on global-route parasitics
# Slew gets 20% of margin. Extraction after detailed routing read up to 12% more than these estimates in run 20,
# and 12% to 22% more on the three nets that passed here and failed sign-off in run 21.
estimate_parasitics -global_routing
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 74
# Hold gets 10 ps of margin here. Detailed routing then took up to 14 ps at FF from what global routing promised,
# but a 15 ps margin brought 5,583 endpoints into repair, whose buffers would have passed the cell ceiling.
repair_hold -hold_margin 10 -max_utilization 74 -max_buffer_percent 30

# SRAM inputs
# The SRAMs ask for 50 ps of hold, and detailed routing took up to 14.5 ps of it from what global routing promised
# on their input paths, since the estimate overrates the long wires from the writing flops (13.8 fF against
# 10.1 fF extracted on the worst). The channel-response inputs then missed by 3.4 ps at FF (run 21). The paths
# into SRAM pins alone get a second repair with 25 ps of margin.
set other_endpoints {}
foreach pin [all_registers -data_pins] {
  if {![string match *u_macro/* [get_full_name $pin]]} {
    lappend other_endpoints $pin
  }
}
set_false_path -hold -to [concat $other_endpoints [all_outputs]]
repair_hold -hold_margin 25 -max_utilization 74 -max_buffer_percent 30
unset_path_exceptions -hold -to [concat $other_endpoints [all_outputs]]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
write_db $build/8_grt.odb

# detailed routing
# ASAP7 has no antenna rules in its technology LEF, so the check below only confirms that nothing is found.
detailed_route -output_drc $build/8_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 8
check_antennas -report_file $build/8_antennas.rpt
write_db $build/8_route.odb
