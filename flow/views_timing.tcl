# Liberty timing model of one mode at one corner, and the block's own figures for its comparison

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
set process [dict get {slow SS fast FF} $corner]

# one corner
# Only this corner's libraries are loaded. With both loaded, the fast model gets the slow clock-to-output.
define_corners $corner
foreach vt {L R SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$release.lib.gz
  }
  read_liberty $::env(BUILD)/lib/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(DATABASE)
read_sdc $work/$mode.sdc
set_propagated_clock [all_clocks]

read_spef $::env(SPEF)

write_timing_model -library_name lishui_acq_${mode}_$corner -cell_name lishui_acq $::env(MODEL)

# block figures
# write_timing_model sets the derates aside and counts no clock uncertainty, so these figures do the same.
# The chip applies its own derates and uncertainty to the model.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The chip's load comes from the mode's own constraints, since the model's have none. A load set after the
# parasitics is timed wrongly until they are read again.
set file [open constraints/$mode.sdc]
if {![regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]} [read $file] -> load]} {
  error "no set_load on all outputs in constraints/$mode.sdc"
}
close $file
set_load $load [all_outputs]
read_spef $::env(SPEF)

set figures [open $::env(FIGURES) w]
puts $figures [list load $load]

# clocks and their insertion at the rising-edge registers
foreach clock [all_clocks] {
  set source [get_property $clock sources]
  if {[llength $source] != 1 || [get_ports -quiet [get_full_name $source]] eq ""} continue
  puts $figures [list clock [get_name $clock] [get_property $clock period] [get_full_name $source]]
  set earliest ""
  set latest ""
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
  }
  if {$earliest eq ""} continue
  puts $figures [list insertion_min [get_name $clock] [get_name $clock] $earliest]
  puts $figures [list insertion_max [get_name $clock] [get_name $clock] $latest]
}

# ports
# Each input is timed from zero delay into its registers, and each output from its clock at zero output delay.
# No scan port is compared in func, because its set_max_delay bound replaces the register's own timing there
# and a Liberty model cannot carry it.
set arcs [dict get {
  func {
    check adc_data[0] clk_adc
    check res_ready clk_core
    check hwdata[0] hclk
    output res_valid clk_core
    output hrdata[0] hclk
    output res_data[0] clk_core
  }
  capture {
    check adc_data[0] clk_adc
    check res_ready clk_core
    check hwdata[0] clk_scan
    output res_valid clk_core
    output hrdata[0] clk_scan
    output res_data[0] clk_core
  }
} $mode]

proc slack {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

foreach {kind port clock} $arcs {
  if {$kind eq "check"} {
    set_input_delay 0 -clock $clock [get_ports $port]
    puts $figures [list setup $port $clock [slack max -from [get_ports $port] -to [get_clocks $clock]]]
    puts $figures [list hold $port $clock [slack min -from [get_ports $port] -to [get_clocks $clock]]]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    puts $figures [list output $port $clock [slack max -from [get_clocks $clock] -to [get_ports $port]]]
  }
}
close $figures
puts "views $mode $corner done"
