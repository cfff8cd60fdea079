# ==========================================================================
# pdn.tcl : power grid of xde
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM core and array supplies both join VDD
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The TopMetal1 straps are the block supply pins, where the chip grid on
# TopMetal2 lands. TopMetal2 itself is never drawn.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.20 -pitch 60.48 -offset 1.29
add_pdn_stripe -grid core -layer TopMetal1 -width 3.60 -pitch 75.6  -offset 13.6

# Metal5 runs along the rails. A strap over a rail, or within spacing of
# the 1.26 um TopVia1 pad over one, obstructs that rail's stack to
# TopMetal1 and leaves it unconnected (PDN-0179). Each strap is therefore
# placed in the middle of a row, 1.89 um from both rails, and the half
# pitch of 30.24 um is eight rows. Every rail keeps its own stack, and
# Metal5 ties the TopMetal1 straps together between the rails.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# The SRAM supply pins are upright Metal4 bars, VDD! in the lower 38.8 um
# and VDDARRAY! above 45.5 um. A 15 um pitch puts at least one VDD strap
# over VDDARRAY! of the 64.4 um tall bank macro as well.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo 2.0 -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 15.0 -offset 3.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
