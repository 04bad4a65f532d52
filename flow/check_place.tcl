# Placed database: constraints, macros and supplies

source flow/setup.tcl
read_db $build/5_place.odb
source flow/parasitics.tcl
set failures {}

# constraints
# check_sdc holds each mode to its names and clocks; here the placed netlist under the flow's constraints
# must leave no endpoint unbounded. SE and SI pins are timed in the test modes only, and constant outputs
# (hresp) carry no path.
source flow/timing.tcl
set unbounded {}
foreach pin [sta::endpoints] {
  if {[regexp {/S[EI]$} [get_full_name $pin]] || [sta::pin_sim_logic_value $pin] in {0 1} || [llength [get_property $pin clocks]]} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e20} {
    lappend unbounded [get_full_name $pin]
  }
}
if {[llength $unbounded]} {
  lappend failures "[llength $unbounded] endpoints unconstrained: [lrange $unbounded 0 9]"
}

# macros
# Each macro lies inside the core, on the manufacturing grid, fixed, and apart from every other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins on no net"
}

if {[llength $failures]} {
  puts [join $failures \n]
  error "placed database: [llength $failures] faults"
}
puts "placed database: constraints bounded, [llength $macros] macros legal, supplies connected"
