# Ports, supplies and cover of a block abstract against its database: LEF=FILE DATABASE=FILE

read_db $::env(DATABASE)
set block [ord::get_db_block]
set file [open $::env(LEF)]
set lef [read $file]
close $file
set faults {}

# outline
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $lef -> lef_width lef_height]} {
  lappend faults "no SIZE"
} elseif {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
  lappend faults "SIZE $lef_width by $lef_height against a die of $width by $height"
}

# pins
# The abstract is read line by line: PIN, its USE and the LAYER of each port shape, and the OBS section.
set pins {}
set obstructions {}
set section ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set pins $pin [list "" {}]
  } elseif {[regexp {^  OBS$} $line]} {
    set section obstruction
  } elseif {[regexp {^  END} $line]} {
    set section ""
  } elseif {$section eq "pin" && [regexp {^    USE (\S+) ;$} $line -> use]} {
    dict set pins $pin [list $use [lindex [dict get $pins $pin] 1]]
  } elseif {$section eq "pin" && [regexp {^      LAYER (\S+) ;$} $line -> layer]} {
    dict set pins $pin [list [lindex [dict get $pins $pin] 0] [lsort -unique [list {*}[lindex [dict get $pins $pin] 1] $layer]]]
  } elseif {$section eq "obstruction" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    lappend obstructions $layer
  }
}
set by_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getSigType] : "SIGNAL"}]
  if {![dict exists $pins $name]} {
    lappend faults "no pin $name"
    continue
  }
  lassign [dict get $pins $name] lef_use layers
  if {$lef_use ni [list $use CLOCK]} {
    lappend faults "pin $name is $lef_use, not $use"
  }
  if {![llength $layers]} {
    lappend faults "pin $name has no shape"
  }
  foreach layer $layers {
    dict incr by_layer "$use $layer"
  }
  dict unset pins $name
}
foreach name [dict keys $pins] {
  lappend faults "pin $name is not a port of the block"
}
foreach supply {VDD VSS} {
  if {[$block findBTerm $supply] eq "NULL"} {
    lappend faults "the database has no $supply port"
  }
}

# cover
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obstructions} {
    lappend faults "no obstruction on $layer"
  }
}

dict for {key count} $by_layer {
  puts "pins $key: $count"
}
puts "obstructions on [join [lsearch -all -inline -regexp $obstructions {^M\d$}] {, }]"
if {[llength $faults]} {
  puts "LEF FAIL $::env(LEF): [join $faults {; }]"
  exit 1
}
puts "LEF PASS $::env(LEF): [llength [$block getBTerms]] ports"
