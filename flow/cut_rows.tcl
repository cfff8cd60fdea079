# ==========================================================================
# cut_rows.tcl : rows cut around the SRAM halos
# ==========================================================================

# Rows stop at the macro halos, and the short pieces left between the two
# macro columns go, so that no rail there lacks a strap.
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 20
