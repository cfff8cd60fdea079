# ==========================================================================
# write_timing_view.tcl : Liberty view of one corner
# ==========================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name xde_$::env(CORNER) -cell_name xde $::env(LIBERTY)
