# Constraints for writing the timing views: tclsh flow/views_sdc.tcl SOURCE TARGET

lassign $argv source target
set file [open $source]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text { } text

set lines {}
set renames {}
set drivers 0
set loads 0
foreach line [split $text \n] {
  # write_timing_model counts the input driver's delay into every arc from a clock port. It also keeps the
  # output load in its clock-to-output delays, and the chip then adds its own load on top.
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr drivers
    continue
  }
  if {[regexp {^\s*set_load\s} $line]} {
    incr loads
    continue
  }
  # A generated clock on a clock controller's output has no port, so the model would give its registers no
  # arcs. The master clock is let through the controller instead, and the gate's other inputs are disabled,
  # because a clock stopped by set_sense still counts into the model's clock tree path arcs.
  if {[regexp {^\s*create_generated_clock\s} $line]} {
    if {![regexp {\s-name\s+(\S+)} $line -> name] || ![regexp {\s-master_clock\s+(\S+)} $line -> master]
        || ![regexp {(\[get_pins\s+[^\]]+\])\s*$} $line -> pin]} {
      error "$source: unexpected generated clock: $line"
    }
    lappend lines "foreach leg \[get_pins -of_objects \[get_cells -of_objects $pin\] -filter {direction == input}\] \{"
    lappend lines "  if {{$master} ni \[lmap clock \[get_property \$leg clocks\] {get_name \$clock}\]} {"
    lappend lines "    set_disable_timing \$leg"
    lappend lines "  }"
    lappend lines "\}"
    lappend renames $name $master
    continue
  }
  lappend lines $line
}
if {$drivers != 1 || $loads != 1} {
  error "$source: expected one set_driving_cell and one set_load, found $drivers and $loads"
}

# exceptions and budgets name the master clock
set text [join $lines \n]
foreach {name master} $renames {
  set count [regsub -all "\\m$name\\M" $text $master text]
  puts "$name: $count references now name $master"
}

set file [open $target w]
puts $file "# Written by flow/views_sdc.tcl from $source"
puts -nonewline $file $text
close $file
