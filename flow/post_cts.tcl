# ==========================================================================
# post_cts.tcl : constraints again and repair on the built tree
# ==========================================================================

# The port budgets count from the mean clock arrival, which only exists
# once the tree is built, so the constraints are read a second time.
# SDC_FILE is gone by this step, and the Makefile passes XDE_SDC.
set ::clock_tree_built 1
source $::env(XDE_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_room.tcl]

# Transition and capacitance on the built tree, then setup and hold at
# both corners. Clock buffers on long leaves load their drivers harder
# than the placement estimate did.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

# The padding is not kept in the database
source [file join [file dirname [info script]] eco_padding.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
