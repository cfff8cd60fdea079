# ==========================================================================
# write_spef.tcl : nominal parasitics of the routed block
# ==========================================================================

read_db $::env(ODB)

# The kit's extraction rules for the router hold one typical model
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
