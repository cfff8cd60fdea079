# ==========================================================================
# post_cts_macros.tcl : SRAM clocks ahead of their capture flops, then repair
# ==========================================================================

set ::clock_tree_built 1
source $::env(XDE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
