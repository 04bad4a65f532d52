# Nets of the routed block before an edit, for the ECO sessions to compare with

read_db $::env(BUILD)/8_route.odb
source flow/nets.tcl
record_nets [ord::get_db_block] $::env(BUILD)/8_eco_routed.txt
