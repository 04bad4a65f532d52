# Buffers left without loads when scan inputs are rewired

# Repair puts buffers in front of SI pins, and those drive nothing once a chain is stitched or reordered.
# Dummy loads of the clock tree have no output net and stay, and so do the spare cells.
proc remove_unloaded_buffers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {(![string match BUF* $master] && ![string match HB* $master]) || [string match spare_cell_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}
