# Filler cells and the final database, DEF and netlist

source flow/setup.tcl
read_db $build/$::env(ROUTED).odb

# Each Vt has its own fillers. Decap cells are left out, since cells added after routing can break spacing
# to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
