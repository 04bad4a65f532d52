# Clock insertion and skew of one mode at one corner: DATABASE=FILE MODE=func|shift|capture CORNER=slow|fast

set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/lishui_acq"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set database_file $::env(DATABASE)
set insertion_limit 350
set skew_limit 80
set slvt_limit 32

set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
if {![file exists $sdc_file]} {
  error "no constraints $sdc_file for mode $mode"
}
if {![dict exists {slow SS fast FF} $corner]} {
  error "corner $corner is neither slow nor fast"
}
if {![file exists $database_file]} {
  error "no database $database_file"
}
set process [dict get {slow SS fast FF} $corner]

# one corner
# Only this corner's libraries are loaded. With both corners in one session the propagated latencies of the
# two get mixed in the clock arrivals.
define_corners $corner
foreach vt {L R SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$release.lib.gz
  }
  # The clock-gate copies made by the Makefile, as in the flow, so that a gate held open passes both edges.
  set sequential $build/lib/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  if {![file exists $sequential]} {
    error "no $sequential: run make for the Liberty copies first"
  }
  read_liberty $sequential
}
foreach macro {fakeram_256x128 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $database_file
set block [ord::get_db_block]

# constraints
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics from $::env(SPEF)"
} elseif {$routed} {
  # OpenRCX leaves a .totCap file in the working folder, so it runs in this session's own scratch folder.
  set repository [pwd]
  set scratch [file normalize [expr {[info exists ::env(SCRATCH)] ? $::env(SCRATCH) : "build/clock_report"}]]/${mode}_$corner
  file mkdir $scratch
  cd $scratch
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $scratch/extracted.spef
  cd $repository
  read_spef $scratch/extracted.spef
  puts "parasitics extracted by OpenRCX"
} else {
  source flow/parasitics.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement, since the database is not routed, so every figure is an estimate"
}

# domains
if {$mode eq "func"} {
  set domains {clk_core clk_adc hclk}
} else {
  set domains {}
  foreach clock [all_clocks] {
    if {[$clock is_generated]} {
      lappend domains [get_name $clock]
    }
  }
}
if {![llength $domains]} {
  error "$mode defines no domain clocks"
}
foreach name $domains {
  if {[get_clocks -quiet $name] eq ""} {
    error "$mode has no clock $name"
  }
}
puts "domains [llength $domains]"
puts "limits insertion $insertion_limit skew $skew_limit"

# sink arrivals
# A sink is a register or SRAM clock pin. Clock gates carry the tree on, so their inputs are left out.
# The active edge comes from the sink's setup check, and the arrival of that transition at the pin is taken
# from the late (max) analysis, derates included, less the time of the source edge at the clock's port.
# So the figure holds the source latency, the port buffer and the controller or mux.
report_worst_slack -max
set active_edges {}
set arrivals {}
set unparsed 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} continue
  set vertex [lindex [$pin vertices] 0]

  if {![dict exists $active_edges $cell]} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup"} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
    if {$active ni {rise fall}} {
      error "no setup check on [get_full_name $pin] ($cell)"
    }
    dict set active_edges $cell $active
  }

  set paths [$vertex path_iterator [dict get $active_edges $cell] max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![string match "*(clock *" $tag]} continue
    if {![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) \(clock prop\)} $tag -> clock mark]} {
      incr unparsed
      puts "unparsed clock tag at [get_full_name $pin]: $tag"
      continue
    }
    if {$clock ni $domains} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
    set key [list $clock [get_full_name $pin]]
    if {![dict exists $arrivals {*}$key] || $time > [dict get $arrivals {*}$key]} {
      dict set arrivals {*}$key $time
    }
  }
  $paths finish
}
if {$unparsed} {
  error "$unparsed clock arrivals could not be read"
}

# insertion and skew
# Skew is the latest minus the earliest sink of the whole domain, whether or not the two share a path,
# so it is conservative.
foreach name $domains {
  if {![dict exists $arrivals $name]} {
    puts "domain $name sinks 0 min - max - skew - FAIL"
    continue
  }
  set sinks [lsort -real -stride 2 -index 1 [dict get $arrivals $name]]
  lassign [lrange $sinks 0 1] earliest_pin earliest
  lassign [lrange $sinks end-1 end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "domain %s sinks %d min %.1f max %.1f skew %.1f %s" \
    $name [expr {[llength $sinks] / 2}] $earliest $latest $skew $verdict]
  puts [format "earliest %s %.1f %s" $name $earliest $earliest_pin]
  puts [format "latest %s %.1f %s" $name $latest $latest_pin]
}

# SLVT share
# Macros and the physical-only cells are left out: well taps (TAPCELL, class CORE WELLTAP) and fill and decap
# (FILLER and DECAP, class CORE SPACER). Tie cells count, since they drive logic.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  error "no standard cells in $database_file"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt %d of %d cells %.1f%% limit %s%% %s" $slvt $cells $share $slvt_limit \
  [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]]
puts "clock report done"
