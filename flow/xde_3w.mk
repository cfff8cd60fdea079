# ==========================================================================
# xde_3w.mk : flow settings of the three-way derivative
# ==========================================================================

# Read by flow/config.mk after its own settings, for XDE_LEVEL = xde_3w.
# Its base layers are fixed with spare cells in them, so that the alarm
# revision changes metal and vias only.

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Groups of one mix on a triangular lattice after the first global
# placement, and extra groups where a sampled place of the standard-cell
# area is still farther than the reach (um). The tag block's channels
# need most of the extra groups. Groups beside the cones of the alarm
# change are counted per cone. The fetch cone takes three OR2 spares, and
# with three groups one or2_2 output was shut in by base wiring in both
# release 1.5 and the first trial of 1.6, so the abort OR went to a group
# 160 um off and lost 1.1 ns (-0.50 ns at a tag macro's enable); it has
# five groups.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place_3w.tcl
export SPARE_MIX    = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_2 sg13g2_or2_2 sg13g2_xor2_1 \
                      sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_4 \
                      sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1 sg13g2_antennanp
export SPARE_PITCH  = 240
export SPARE_REACH  = 150
export SPARE_CONES  = fetch 5 mac 1 status 5
export SPARE_REPORT = $(XDE_BUILD)/spares/sites.txt

# Base drivers of the nets that the alarm change loads, at drive 2 at
# least and held (flow/spare_cells.tcl)
export SPARE_LOADED_NETS  = u_fetch.kill u_fetch.abandon discard_event
export SPARE_LOADED_DRIVE = 2

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The base moves SRAM clock pins ahead of their capture flops. Here that
# moved twelve of fifteen macros, made them the earliest sinks, widened the
# skew to 0.57 ns and cost the port paths 0.26 ns at global route, while
# without it every tag macro still met the sign-off floor (+0.215 ns).
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl

# The scan controls reach the ring domain's reset bypass 2.4 mm from their
# pins, so the flow constraints bound those paths by two core periods here
# (constraints/xde_flow.sdc). Sign-off holds scan_mode constant in the
# functional mode and times the shift mode at 40 ns.
export SCAN_CONTROL_PERIODS = 2
