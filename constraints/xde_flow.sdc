# ==========================================================================
# xde_flow.sdc : implementation constraints with scan left free
# ==========================================================================

# The crossings keep their hold check here, unlike in functional sign-off.
# Shift times them with both clocks on one edge, which is also the hold
# check that the unrelated functional clocks leave, so the hold repair of
# the flow covers shift.
source [file join [file dirname [file normalize [info script]]] xde_functional.tcl]

# Data transition limit on the design, no net excepted and no clock-path
# limit of its own (xde_common.tcl sets the value)
set_max_transition $max_data_transition [current_design]

# --------------------------------------------------------------------------
# Scan controls into the ring domain
# --------------------------------------------------------------------------

# scan_en and scan_mode stay free here, so that the shift paths and both
# arms of the reset bypass are repaired, and they are timed as core_clk
# inputs. They also reach ring flops through the reset bypass and, once the
# chains are stitched, through the shift enable that the two scan-mode
# flops gate.
# These change only with the mode, which no ring state has to survive, so
# they are bounded by one core period with no hold check in place of the
# 2.5 ns that the unrelated functional clocks would leave.
# The port paths launch at the budget after the mean clock arrival, which
# the bound does not add back. On the derivative the scan pins lie 2.4 mm
# from the reset bypass, and with the gated subtrees of release 1.7 the
# mean arrival of 2.76 ns left 1.4 ns for that wire, so its flow settings
# allow two periods there (SCAN_CONTROL_PERIODS).
set scan_periods 1
if {[info exists ::env(SCAN_CONTROL_PERIODS)] && $::env(SCAN_CONTROL_PERIODS) ne ""} {
  set scan_periods $::env(SCAN_CONTROL_PERIODS)
}
set scan_controls [get_ports {scan_en scan_mode}]
set mode_watch    [get_cells -hierarchical {*u_scan_ctrl*u_mode_*}]
set_max_delay [expr {$scan_periods * $core_period}] -ignore_clock_latency -from $scan_controls \
  -to [get_clocks ring_clk]
set_false_path -hold -from $scan_controls -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from $mode_watch -to [get_clocks ring_clk]
set_false_path -hold -from $mode_watch -to [get_clocks ring_clk]

