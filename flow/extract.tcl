# Extraction of a routed database into SPEF
#
# Extraction rewrites every wire of the database and drops the router's patches, so it runs in a session of
# its own that writes nothing but the SPEF.

read_db $::env(DATABASE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
