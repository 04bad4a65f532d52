# Clock trees, then setup and hold repair at both corners

source flow/setup.tcl
read_db $build/5_place.odb
source flow/parasitics.tcl
source flow/timing.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# scan_en is left free here, so that the shift paths from QN to SI get hold repair in this mode too.
unset_case_analysis [get_ports scan_en]

# trees
# Clock wires are estimated on M5, where the trunks run, rather than at the platform's average layer. Every tree
# cell is SLVT, since the insertion budget closes only there.
set_wire_rc -clock -layer M5
source flow/clock_trunk.tcl
detailed_placement

# scan chains by leaf
source flow/restitch.tcl

# Port budgets count from the mean clock arrival, which the constraints measure once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_clock_skew

# The reordered chains and the macros' clock pins bring new wires, so slew and load are repaired first.
estimate_parasitics -placement
# The controllers sit at three pins, so the nets that test_mode drives to them are long, and repair skips them
# while test_mode is held by case analysis.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# repair after the tree
# Hold is repaired with a small margin at both corners, since sign-off's 10 ps hold uncertainty is in the constraints.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 72
repair_hold -hold_margin 5 -max_utilization 72 -max_buffer_percent 30
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 72
repair_hold -hold_margin 5 -max_utilization 72 -max_buffer_percent 30
detailed_placement
global_connect
check_placement -verbose

# report
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/7_1_cts.odb
