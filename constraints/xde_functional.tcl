# ==========================================================================
# xde_functional.tcl : functional clocks, port budgets and resets
# ==========================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

set core_period 7.5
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

# Refill request and response
set refill_inputs  [get_ports {refill_req_valid refill_req_addr[*] refill_rsp_ready}]
set refill_outputs [get_ports {refill_req_ready refill_rsp_valid refill_rsp_data[*]
                               refill_rsp_last refill_rsp_error}]
set_input_delay  {*}$core_outside -max 3.0 $refill_inputs
set_input_delay  {*}$core_outside -min 0.0 $refill_inputs
set_output_delay {*}$core_outside -max 3.0 $refill_outputs
set_output_delay {*}$core_outside -min 0.0 $refill_outputs

# Flash command and read data
set flash_inputs  [get_ports {flash_cmd_ready flash_rd_valid flash_rd_data[*]}]
set flash_outputs [get_ports {flash_cmd_valid flash_cmd_addr[*] flash_rd_ready}]
set_input_delay  {*}$core_outside -max 3.75 $flash_inputs
set_input_delay  {*}$core_outside -min 0.0  $flash_inputs
set_output_delay {*}$core_outside -max 3.75 $flash_outputs
set_output_delay {*}$core_outside -min 0.0  $flash_outputs

# Key sideband and alarm
set east_inputs [get_ports {key_valid key_enc[*] key_mac[*] alarm}]
set_input_delay {*}$core_outside -max 4.1 $east_inputs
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

source [file join $constraints_dir xde_crossings.tcl]
