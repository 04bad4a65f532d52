# One mode's constraints as the chip reads them

source flow/setup.tcl
read_db $::env(DATABASE)

# The port budgets of the mode's constraints count from the built tree, through sign-off's helper procedures.
# write_sdc resolves them into plain commands, so the chip needs neither.
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
write_sdc -no_timestamp $::env(SDC)
