# ==========================================================================
# write_abstract.tcl : abstract LEF and the constraints of one mode
# ==========================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# The mode constraints are written flat, with the port budgets already
# counted from the clock arrival of the routed tree.
if {[info exists ::env(MODE)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(OUT_SDC)
}
