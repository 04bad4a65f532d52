# Timing model against the block's full timing: sta -exit flow/views_compare.tcl with MODEL, FIGURES, WORK

set tolerance 5.0
set model_file $::env(MODEL)
set figures_file $::env(FIGURES)
set name [file rootname [file tail $model_file]]

read_liberty $model_file
set cell [get_lib_cells -quiet */lishui_acq]
if {[llength $cell] != 1} {
  error "$model_file has no cell lishui_acq"
}

# wrapper
# The model is instantiated as the chip would, with every pin on a port of the same name.
set widths {}
set directions {}
foreach pin [get_lib_pins */lishui_acq/*] {
  set pin_name [get_name $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $pin_name -> bus bit]} {
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
      dict set widths $bus [expr {$bit + 1}]
    }
  } else {
    dict set directions $pin_name [get_property $pin direction]
  }
}
set declarations {}
set connections {}
dict for {port direction} $directions {
  if {$direction ni {input output}} {
    error "$model_file: pin $port is $direction"
  }
  set range [expr {[dict exists $widths $port] ? "\[[expr {[dict get $widths $port] - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$port;"
  lappend connections "    .$port\($port\)"
}
set wrapper $::env(WORK)/${name}_wrapper.v
set file [open $wrapper w]
puts $file "module views_top([join [dict keys $directions] {, }]);"
puts $file [join $declarations \n]
puts $file "  lishui_acq u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_top

# block figures
set file [open $figures_file]
set rows [split [string trim [read $file]] \n]
close $file
foreach row $rows {
  switch [lindex $row 0] {
    load {
      set_load [lindex $row 1] [all_outputs]
    }
    clock {
      lassign $row kind clock period port
      create_clock -name $clock -period $period [get_ports $port]
    }
  }
}
set_propagated_clock [all_clocks]

proc slack {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The chip's timer shows the model's clock tree path arcs in no report, so they are read from its text.
set file [open $model_file]
set library [read $file]
close $file

proc insertion {clock side} {
  set pin_pattern [format {\n    pin\("%s"\) \{(.*?)\n    \}} $clock]
  set arc_pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $side]
  if {![regexp $pin_pattern $::library -> body] || ![regexp $arc_pattern $body -> value]} {
    return ""
  }
  return $value
}

# comparison
# Setup, hold and output rows are slacks at zero port delay and no uncertainty, insertion rows are latencies.
set failures 0
set compared 0
puts [format "%-14s %-14s %-10s %10s %10s %8s  %s" figure port clock "block ps" "model ps" "diff ps" verdict]
foreach row $rows {
  lassign $row kind port clock block
  switch $kind {
    setup {
      set_input_delay 0 -clock $clock [get_ports $port]
      set model [slack max -from [get_ports $port] -to [get_clocks $clock]]
    }
    hold {
      set_input_delay 0 -clock $clock [get_ports $port]
      set model [slack min -from [get_ports $port] -to [get_clocks $clock]]
    }
    output {
      set_output_delay 0 -clock $clock [get_ports $port]
      set model [slack max -from [get_clocks $clock] -to [get_ports $port]]
    }
    insertion_min - insertion_max {
      set model [insertion $clock [string range $kind 10 end]]
    }
    default continue
  }
  incr compared
  if {![string is double -strict $block] || ![string is double -strict $model]} {
    set difference -
    set verdict "FAIL missing"
    incr failures
  } else {
    set difference [format %.1f [expr {$model - $block}]]
    set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} {
      incr failures
    }
    set block [format %.1f $block]
    set model [format %.1f $model]
  }
  puts [format "%-14s %-14s %-10s %10s %10s %8s  %s" $kind $port $clock $block $model $difference $verdict]
}

if {$compared == 0} {
  puts "COMPARE FAIL $name: no figures in $figures_file"
  exit 1
}
if {$failures} {
  puts "COMPARE FAIL $name: $failures of $compared beyond $tolerance ps or missing"
  exit 1
}
puts "COMPARE PASS $name: $compared figures within $tolerance ps"
