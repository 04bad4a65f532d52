# Vt swaps on the routed block against extracted parasitics

source flow/setup.tcl
read_db $build/8_route.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
source flow/timing.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# extracted parasitics
# Sign-off reads one extraction at every corner, so both corners get the same one here. On the routed database of
# run 16 this timing gave sign-off's setup slack to the picosecond.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef

# The global router follows every cell swap and crashes unless a session is open (GRT addDirtyNet), but the
# resizer must not build wires from the stale global routes of a routed database (RSZ-0074). So a session is
# opened, the resizer is put on placement estimates, and the extraction is read over them.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $build/8_route.spef
read_spef -corner fast $build/8_route.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# cells as routed
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
# Only Vt swaps are made. The three Vts of a cell share its layout, so the wires stay valid and nothing is routed
# again. Sizing and buffering would need an incremental route, which broke nets on this block.
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "vt_swap" -skip_pin_swap -skip_last_gasp
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Every cell must keep its place, its orientation and its function, with only the Vt suffix changed.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    error "new cell $name"
  }
  lassign [dict get $routed $name] master location orient
  set now [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "$name moved"
  }
  if {$now ne $master} {
    if {[regsub {_(L|R|SL)$} $now {} ] ne [regsub {_(L|R|SL)$} $master {}]} {
      error "$name changed from $master to $now"
    }
    incr swapped
  }
}
if {[dict size $routed] != [llength [$block getInsts]]} {
  error "cells were removed"
}
puts "cells swapped to another Vt: $swapped"

write_db $build/8_eco.odb
