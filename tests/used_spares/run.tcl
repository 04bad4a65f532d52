# Floorplan check on used spares: DATABASE=FILE openroad -exit tests/used_spares/run.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set cases tests/cases/used_spares

proc table_rows {file} {
  set rows [dict create]
  set table [open $file]
  set number 0
  set header 1
  foreach line [split [read $table] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$header} {
      set header 0
      continue
    }
    dict set rows $number [split $line \t]
  }
  close $table
  return $rows
}

# edit in memory
# Every row moves its pin to the listed net, and a net that the database lacks is made, like the new nets of a
# metal-only change. Spare gates and tie nets are dont_touch, which blocks any reconnection (ODB-0369, ODB-0370,
# ODB-0372), so the flag is cleared for the move and set again after it.
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}
set edited [dict create]
foreach row [dict values [table_rows $cases/used_spares.tsv]] {
  lassign $row spare cluster pin name
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block $name]
  }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "no $spare in $::env(DATABASE)"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect [dict get $nets $name]
  $inst setDoNotTouch $kept
  dict set edited $spare 1
}
set edited [dict keys $edited]
puts "edit: [llength $edited] spares reconnected in memory, [join $edited {, }]"

# Rows of a doctored table that differ from the edit's table, by line number
proc doctored_lines {file} {
  set good [dict values [table_rows $::cases/used_spares.tsv]]
  set lines {}
  dict for {number row} [table_rows $file] {
    if {$row ni $good} {
      lappend lines $number
    }
  }
  return $lines
}

# The check ends with exit, so it is sourced with exit turned into an error, and its verdicts and fault lists
# are read back from its variables.
rename exit openroad_exit
proc exit {{status 0}} {
  return -code error "floorplan check exited with $status"
}

proc run_check {name table} {
  puts "\n== $name: USED_SPARES=$table"
  set ::env(USED_SPARES) $table
  foreach variable {failed table_faults spare_faults} {
    unset -nocomplain ::$variable
  }
  set start [clock milliseconds]
  set result passed
  if {[catch {uplevel #0 {source scripts/check_floorplan.tcl}} message]} {
    set result [expr {$message eq "floorplan check exited with 1" ? "failed" : "broken: $message"}]
  }
  foreach variable {failed table_faults spare_faults} {
    if {![info exists ::$variable]} {
      set ::$variable {}
    }
  }
  puts [format "== %s: check %s in %.1f s" $name $result [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $result
}

set outcomes {}
proc outcome {name ok detail} {
  lappend ::outcomes [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# case a, the edit's own table
set result [run_check accepts_table $cases/used_spares.tsv]
outcome accepts_table [expr {$result eq "passed" && $failed eq {}}] "failed verdicts: $failed"

# case b, no table
set result [run_check rejects_no_table ""]
set unflagged [lmap spare $edited {
  expr {[lsearch -glob $spare_faults "$spare *"] >= 0 ? [continue] : $spare}
}]
set others [lmap fault $spare_faults {
  expr {[lindex $fault 0] in $edited ? [continue] : $fault}
}]
outcome rejects_no_table [expr {$result eq "failed" && $failed eq {spare_cells} && $unflagged eq {} && $others eq {}}] \
  "failed verdicts: $failed, [llength $spare_faults] spare faults, spares not flagged: $unflagged, other faults: $others"

# case c, one row on a wrong net
set result [run_check rejects_wrong_net $cases/wrong_net.tsv]
set lines [doctored_lines $cases/wrong_net.tsv]
set flagged [expr {[llength $lines] == 1 && [llength $spare_faults] == 1 &&
  [string match "* line [lindex $lines 0] lists *" [lindex $spare_faults 0]]}]
outcome rejects_wrong_net [expr {$result eq "failed" && $failed eq {spare_cells} && $flagged}] \
  "failed verdicts: $failed, doctored line $lines, faults: $spare_faults"

# case d, a row in a wrong cluster and a row naming no spare
set result [run_check rejects_bad_rows $cases/bad_rows.tsv]
set lines [doctored_lines $cases/bad_rows.tsv]
set faulted [lsort -integer [lmap fault $table_faults {
  expr {[regexp {^line (\d+):} $fault -> number] ? $number : 0}
}]]
outcome rejects_bad_rows [expr {$result eq "failed" && "spare_table" in $failed && $faulted eq [lsort -integer $lines]}] \
  "failed verdicts: $failed, doctored lines $lines, table faults on lines $faulted"

puts "\n[join $outcomes \n]"
set passed [llength [lsearch -all $outcomes PASS*]]
puts "used spares: $passed of [llength $outcomes] cases passed"
openroad_exit [expr {$passed == [llength $outcomes] ? 0 : 1}]
