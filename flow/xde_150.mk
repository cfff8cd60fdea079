# ==========================================================================
# xde_150.mk : flow settings of the 150 MHz speed grade
# ==========================================================================

# Read by flow/config.mk after its own settings, for XDE_LEVEL = xde_150.
# The outline, macro places and pins come from the same floorplan script
# as the base; only what follows differs from the base revision's flow.

# The worst read path of that layout ended in a capture flop 650 um from
# its SRAM pin. Each SRAM's capture flops are held in a band of rows along
# its pin edge, outside the 5 um halo (flow/capture_regions.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)pre_global_place_150.tcl
export CAPTURE_BAND_ROWS    = 4
export CAPTURE_BAND_HALO    = 5

# The routed repair read the flash_rd_valid fan-out 0.18 ns more
# optimistic than the sign-off's slow corner and stopped at -0.07 ns, so
# it keeps that gap on top of the sign-off floor of 0.10 ns here, and
# power recovery 40 ps more (ns; 0.25 and 0.29 in the base).
export ROUTED_SETUP_MARGIN  = 0.3
export RECOVER_SETUP_MARGIN = 0.34
