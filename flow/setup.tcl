# Libraries, corners and parasitics shared by the stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set repository [pwd]

# slow and fast corners
# The sequential libraries are read from the build folder, where the clock gates' falling-edge arc has lost its
# enable condition. OpenSTA otherwise passes no rising edge through a gate held open and leaves its flops untimed.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $build/lib/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_256x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# hold repair with a delay cell
# Repair takes the buffer with the most hold delay per area, and every delay cell is don't-use because of its xp
# drive. HB4xp67 gives about 34 ps at FF in 0.102 um2 against 13 ps in 0.073 um2 for BUFx2, so it is let in for
# hold repair alone, which halved the hold buffers' area after the tree (1,391 cells and 140 um2 against 3,761
# and 274 um2 in release 1.6). Setup and slew repair never see it.
proc repair_hold {args} {
  set delay_cell [get_lib_cells HB4xp67_ASAP7_75t_R]
  unset_dont_use $delay_cell
  repair_timing -hold {*}$args
  set_dont_use $delay_cell
}
