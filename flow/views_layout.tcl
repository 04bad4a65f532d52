# Abstract, netlists and parasitics of the final database

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)
read_db $::env(DATABASE)

# abstract
# Every layer that the block uses is covered whole. The pins lie inside that cover, as OpenROAD's own
# hierarchical flow expects.
write_abstract_lef -bloat_occupied_layers $views/lishui_acq.lef

# netlists
write_verilog $views/lishui_acq.v
write_verilog -include_pwr_gnd $views/lishui_acq_pg.v

# parasitics
# The platform's rcx_patterns.rules holds a single extraction corner (model 0, no maximum or minimum variant),
# so the maximum and the minimum RC SPEF are both written from that one extraction, as sign-off extracts them.
# OpenRCX leaves a .totCap file in the working folder, so it runs in a scratch folder.
set repository [pwd]
set scratch $::env(WORK)/extraction
file mkdir $scratch
cd $scratch
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
cd $repository
foreach corner {max min} {
  set spef $views/lishui_acq_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics written to $spef"
  }
}
puts "views layout done"
