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
# Data transition limit
# --------------------------------------------------------------------------

# Every pin of the design, at every corner and in every mode, is held to
# 1.25 ns: inside the standard cells' 1.263 ns table index, so that no
# delay is read across the coarse 1.263 to 2.507 ns step of the tables,
# and one sixth of the 7.5 ns period. Each mode's constraints apply it on
# the design ("Bann-XDE timing constraints", section 7). The
# SRAM pins keep their own lower Liberty limits.
set max_data_transition 1.25

# --------------------------------------------------------------------------
# Sign-off SDC procedures
# --------------------------------------------------------------------------

source [file join $constraints_dir sdc_procedures.tcl]
