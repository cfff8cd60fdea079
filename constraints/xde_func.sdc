# ==========================================================================
# xde_func.sdc : functional mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional operation keeps scan off, which selects the functional data of
# every flop, the synchronized resets and the clock-gate enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] xde_functional.tcl]

# Data transition limit on the design, no net excepted and no clock-path
# limit of its own (xde_common.tcl sets the value)
set_max_transition $max_data_transition [current_design]

# --------------------------------------------------------------------------
# Crossing hold
# --------------------------------------------------------------------------

# core_clk and ring_clk are unrelated here, so the bounded crossings have
# no hold check. The implementation constraints keep it, because shift
# times the same paths with both clocks on one edge.
set_false_path -hold -to $sync_inputs
# Held request payload, no hold relation to core_clk.
set_false_path -hold -from $request_payload -to [get_clocks core_clk]
# Held acknowledge payload, no hold relation to ring_clk.
set_false_path -hold -from $acknowledge_payload -to [get_clocks ring_clk]
