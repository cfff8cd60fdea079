# ==========================================================================
# xde_functional.tcl : functional clocks, port budgets and resets
# ==========================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The core period is the one input that differs between the speed grades:
# CORE_PERIOD_NS in the environment (or as a Tcl variable of the same name),
# 7.5 ns for the 133.3 MHz grade when neither is set.
if {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 7.5
}
if {![string is double -strict $core_period] || $core_period <= 0.0} {
  error "xde_functional.tcl: core period '$core_period' is not a positive number of ns"
}
set ring_period 20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

source [file join $constraints_dir xde_common.tcl]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source $sdc_procedures
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Each core-clock budget is its share of the core period, rounded up to the
# picosecond: refill 40%, flash 50%, key and alarm 4.1 of 7.5. This gives
# 3.000, 3.750 and 4.100 ns at 7.5 ns and 2.667, 3.334 and 3.645 ns at
# 6.667 ns. The small step keeps a product that floating point puts a hair
# above a whole picosecond (0.4 x 7.5) on it.
proc xde_budget {share period} {
  return [format %.3f [expr {ceil($share * $period * 1000.0 - 1e-6) / 1000.0}]]
}
set refill_budget [xde_budget 0.40 $core_period]
set flash_budget  [xde_budget 0.50 $core_period]
set east_budget   [xde_budget [expr {4.1 / 7.5}] $core_period]

# Refill request and response
set refill_inputs  [get_ports {refill_req_valid refill_req_addr[*] refill_rsp_ready}]
set refill_outputs [get_ports {refill_req_ready refill_rsp_valid refill_rsp_data[*]
                               refill_rsp_last refill_rsp_error}]
set_input_delay  {*}$core_outside -max $refill_budget $refill_inputs
set_input_delay  {*}$core_outside -min 0.0 $refill_inputs
set_output_delay {*}$core_outside -max $refill_budget $refill_outputs
set_output_delay {*}$core_outside -min 0.0 $refill_outputs

# Flash command and read data
set flash_inputs  [get_ports {flash_cmd_ready flash_rd_valid flash_rd_data[*]}]
set flash_outputs [get_ports {flash_cmd_valid flash_cmd_addr[*] flash_rd_ready}]
set_input_delay  {*}$core_outside -max $flash_budget $flash_inputs
set_input_delay  {*}$core_outside -min 0.0  $flash_inputs
set_output_delay {*}$core_outside -max $flash_budget $flash_outputs
set_output_delay {*}$core_outside -min 0.0  $flash_outputs

# Key sideband and alarm
set east_inputs [get_ports {key_valid key_enc[*] key_mac[*] alarm}]
set_input_delay {*}$core_outside -max $east_budget $east_inputs
set_input_delay {*}$core_outside -min 0.0 $east_inputs

# Scan
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_budget  [expr {0.25 * $core_period}]
set_input_delay  {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$core_outside -min 0.0          $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0          $scan_outputs

# Ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 9.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 9.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Both resets assert asynchronously and are released through synchronizers
# in each domain, so only the assertion is timed. It must reach every reset
# pin within one core cycle, and removal is not checked.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The register file must see a ring reset before any toggle move that the
# reset causes can reach it, which the ring node delays by a ring cycle.
# That leaves 5 ns for the port's path to its synchronizer at 7.5 ns, and
# the path is held to 2.5 ns (design specification, section 8.3).
set link_sync_inputs [get_pins -hierarchical {*u_regs*u_sync_link*meta_q*/D}]
set_max_delay 2.5 -ignore_clock_latency -from [get_ports ring_rst_n] -to $link_sync_inputs

source [file join $constraints_dir xde_crossings.tcl]
