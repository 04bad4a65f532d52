# Final database, DEF and netlist of a metal-only change, whose fillers are the start's

read_db $::env(WORK)/8_eco.odb
write_db $::env(WORK)/final.odb
write_def $::env(WORK)/final.def
write_verilog $::env(WORK)/final.v
