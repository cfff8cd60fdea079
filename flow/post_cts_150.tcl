# ==========================================================================
# post_cts_150.tcl : SRAM clocks ahead of their capture flops, then the
# base's repair on the built tree (150 MHz grade)
# ==========================================================================

set ::clock_tree_built 1
source $::env(XDE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
