read_db $::env(HANDOFF_ODB)

# the kit has one set of extraction rules, so one extraction serves every corner
source $::env(PROJECT_ROOT)/flow/final_layer_rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "parasitics: $::env(HANDOFF_SPEF)"
