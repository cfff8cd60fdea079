# ==========================================================================
# scan_keep.tcl : scan control cells kept until the swap
# ==========================================================================

# u_shift_and drives nothing before the flops are swapped, and the
# floorplan step would remove it as dead logic.
set_dont_touch [get_cells {u_scan_ctrl.u_shift_and u_scan_ctrl.u_mode_seen u_scan_ctrl.u_mode_settled}]
