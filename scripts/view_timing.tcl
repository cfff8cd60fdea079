# ==========================================================================
# view_timing.tcl : worst slack on the hand-off views
# ==========================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design xde
read_spef $::env(SPEF)
read_sdc $::env(SDC)

puts "view_timing: $::env(MODE) $::env(CORNER)"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
