# ==========================================================================
# post_global_route.tcl : second repair and antennas on the global routes
# ==========================================================================

# The incremental route after the step's own repair sends some nets of the
# tag way select round the macros, and a fresh reading of the guides then
# lies up to 0.5 ns below what the repair saw. Two more passes aim past
# that margin, each on the guides that the one before left, and their
# moved cells are routed again. With the 1.25 ns transition limit one
# pass left the 150 MHz grade at -0.26 ns on such a detour.
foreach pass {second third} {
  estimate_parasitics -global_routing
  repair_design_helper
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_${pass}_repair.rpt
  estimate_parasitics -global_routing
  utl::info FLW 9440 "setup after the $pass repair: [format %.3f [worst_slack -max]] ns"
}

source [file join [file dirname [info script]] recover_power.tcl]

# A margin of 30% below the ratios leaves room for the detailed routes,
# which run longer than their guides.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
