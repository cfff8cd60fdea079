# ==========================================================================
# post_global_route.tcl : second repair and antennas on the global routes
# ==========================================================================

# The incremental route after the step's own repair sends some nets of the
# tag way select round the macros, and a fresh reading of the guides then
# lies up to 0.5 ns below what the repair saw. A second pass aims past
# that margin, and its moved cells are routed again.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt

# A margin of 30% below the ratios leaves room for the detailed routes,
# which run longer than their guides.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
