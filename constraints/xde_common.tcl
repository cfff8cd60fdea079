# ==========================================================================
# xde_common.tcl : uncertainty, derates, port drive and load
# ==========================================================================

# --------------------------------------------------------------------------
# Clock uncertainty
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]

# --------------------------------------------------------------------------
# Sign-off SDC procedures
# --------------------------------------------------------------------------

source [file join $constraints_dir sdc_procedures.tcl]
