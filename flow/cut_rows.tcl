# ==========================================================================
# cut_rows.tcl : rows cut around the SRAM halos
# ==========================================================================

# Rows stop at the macro halos. The 30 um pieces left in the column gap go,
# so that the gap stays free for routes and no rail there lacks a strap.
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 40
