# ==========================================================================
# write_spef.tcl : typical parasitics of the routed block
# ==========================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The kit's extraction rules hold one typical model. Cut resistances come
# from the technology LEF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
