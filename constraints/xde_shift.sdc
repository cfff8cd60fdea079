# ==========================================================================
# xde_shift.sdc : scan shift mode constraints
# ==========================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The tester drives both clocks with one 40 ns waveform, so core_clk and
# ring_clk are timed together and chains may pass between them.
set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift selects the scan data of every flop and forces the clock-gate test
# enables and the reset bypass.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while it shifts. With scan_mode high
# they reach every flop directly, so a free reset would time paths that shift
# never exercises.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join $constraints_dir xde_common.tcl]

# Data transition limit on the design, no net excepted and no clock-path
# limit of its own (xde_common.tcl sets the value)
set_max_transition $max_data_transition [current_design]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source $sdc_procedures
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set shift_budget [expr {0.25 * $shift_period}]

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set core_inputs  [get_ports {core_rst_n refill_req_valid refill_req_addr[*]
                             refill_rsp_ready flash_cmd_ready flash_rd_valid
                             flash_rd_data[*] key_valid key_enc[*] key_mac[*]
                             alarm scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {refill_req_ready refill_rsp_valid refill_rsp_data[*]
                             refill_rsp_last refill_rsp_error flash_cmd_valid
                             flash_cmd_addr[*] flash_rd_ready scan_out[*]}]

set_input_delay  {*}$core_outside -max $shift_budget $core_inputs
set_input_delay  {*}$core_outside -min 0.0           $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0           $core_outputs

set_input_delay  {*}$ring_outside -max $shift_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0           $ring_inputs
set_output_delay {*}$ring_outside -max $shift_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0           $ring_outputs
