# ==========================================================================
# repair_place.tcl : setup repair after detailed placement
# ==========================================================================

# Hold is left to the step after the clock tree, where clock arrival is
# known. Repairing it here on ideal clocks would pad every SRAM input.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0

detailed_placement
optimize_mirroring
utl::info FLW 9401 "placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_tns
