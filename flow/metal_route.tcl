# Routing of a metal-only change's nets, every other net held as it is

# The session starts from the DEF, since the router stops on a database read back from .odb once nets are made
# special. Every net outside the change becomes special, with its shapes as special wires, so the router can
# neither move nor rip it up and sees its wires as obstructions.
set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(WORK)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $work/metal_edit.def
set block [ord::get_db_block]

set changed [dict create]
set list [open $work/metal_nets.txt]
while {[gets $list line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    puts "metal route: no net [lindex $line 0]"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    puts "metal route: [$net getName] still has its wires"
    exit 1
  }
  dict set changed [$net getName] $net
}
close $list

# Nets that an earlier attempt's markers name beside a changed net stay regular, with their wires. The router
# does not hold a new wire to the corner spacing of a special net's shapes, and it may move these nets, whose
# wiring then goes back to the database with the change's.
set beside [dict create]
if {[file exists $work/metal_beside.txt]} {
  set list [open $work/metal_beside.txt]
  while {[gets $list name] >= 0} {
    dict set beside $name 1
  }
  close $list
}

# held nets
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]] || [dict exists $beside [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal route: $held nets held with $shapes shapes, [dict size $changed] nets to route,\
  [dict size $beside] regular beside them"

# The change stays on M1 to M4 and V1 to V3, so that M5 and above keep release 1.5's masks.
set top_layer [expr {[info exists ::env(TOP_LAYER)] ? $::env(TOP_LAYER) : "M4"}]
set_routing_layers -signal M2-$top_layer
global_route -verbose
detailed_route -output_drc $work/metal_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]

set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
puts "metal route: $violations violations, [llength $unrouted] nets unrouted [lrange $unrouted 0 9]"
if {$violations || [llength $unrouted]} {
  exit 1
}

# The changed nets' wiring goes back to the edited database in a session of its own.
write_def $work/metal_routed.def
