# ==========================================================================
# config.mk : flow settings for xde on ihp-sg13g2
# ==========================================================================

# The top Makefile passes XDE_BUILD, XDE_NETLIST and XDE_SDC.
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = xde
export DESIGN_NICKNAME = xde
export PLATFORM        = ihp-sg13g2

export SYNTH_NETLIST_FILES = $(XDE_NETLIST)
export SDC_FILE            = $(XDE_SDC)

# --------------------------------------------------------------------------
# Libraries and macros
# --------------------------------------------------------------------------

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_TAG   = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_PLAIN = RM_IHPSG13_1P_64x64_c2_bm_bist

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_TAG)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_PLAIN)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_TAG)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_PLAIN)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_TAG).lef $(SRAM_DIR)/lef/$(SRAM_PLAIN).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_TAG).gds $(SRAM_DIR)/gds/$(SRAM_PLAIN).gds

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Outline and macro places come from flow/floorplan.py, which sizes the
# core from the synthesized area.
-include $(XDE_BUILD)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(XDE_BUILD)/floorplan/floorplan.tcl
export MACRO_PLACE_HALO    = 5 5
export TAPCELL_TCL         = $(FLOW_DIR)cut_rows.tcl

# The platform tracks miss the 0.48 x 3.78 um site, so Metal1 to Metal5
# get tracks on the cell grid.
export MAKE_TRACKS = $(FLOW_DIR)make_tracks.tcl

# Flops become scan flops before the grid is built, since scan replacement
# on this kit crashes once the grid exists. u_shift_and drives nothing until
# then, so it is held through the dead-logic sweep of the floorplan step,
# and the drivers of the event nets are held from here on.
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export PDN_TCL            = $(FLOW_DIR)pdn.tcl

# Keeps the tie cells of the SRAM inputs next to their pins.
export TIE_SEPARATION = 2

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)pre_global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)eco_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)repair_place.tcl

# Chains are stitched by location, so they follow the first placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
export SCAN_CHAIN_COUNT      = 8
export SCAN_CHAIN_REPORT     = $(XDE_BUILD)/scan_chains.txt

# The area below the first tag row and the one west of the directory are
# closed to placement, all but a 60 um corner for the port buffers.
export STRANDED_AREA_HALO  = 5
export PORT_CORNER_KEEP    = 60

# Room for the gates of the alarm change around the MAC state select, the
# per-line error flags and the status read. STATUS has no flops of its own
# and is read straight into ack_rdata_q, so that register takes the padding.
export ECO_PADDING_CELLS = u_mac.state* u_pt_buffer.*error* u_regs.ack_rdata_q*
export ECO_PADDING_SITES = 4

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Leaves take eight sinks, the fanout limit. CTS_ARGS replaces the cluster
# variable, so the size is given again as a flag, and the router's own tree
# options follow it.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)

# The leaf of u_regs.commit_q takes the sticky flop of the alarm change,
# and the derivative's spare flops may take a register, so a leaf with one
# of these cells is split to hold at most six (flow/clock_room.tcl).
export CLOCK_ROOM_CELLS = u_regs.commit_q* spare_*
export CLOCK_ROOM_SINKS = 6

# The tree step repairs nothing itself. The constraints are read again on
# the built tree first, so that the port budgets get their reference pins.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)eco_padding.tcl
export POST_CTS_TCL           = $(FLOW_DIR)post_cts_macros.tcl

# An SRAM's read data leaves little for wire and skew after its 5.45 ns
# access at the slow corner. The tree builder balances the macros with the
# registers, and with the tag capture registers behind clock gates one tag
# macro was clocked 0.13 ns after them and missed the sign-off floor. Such
# a macro's clock pin goes one buffer up (flow/macro_clocks.tcl), so that
# it leads its capture flops by at least this much (ns), as on the 150 MHz
# grade.
export SRAM_CLOCK_LEAD = 0.05

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Hold into the SRAM inputs binds at the slow corner, and needs this margin.
# Sign-off read about 40 ps below the flow's own routed slack at the slow
# corner, so setup repair keeps 50 ps.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT    = 100

# Sign-off keeps at least 0.10 ns of setup slack. The routed repair puts
# the 12% of fill capacitance only on paths near its target, and a tag
# capture path with 250 fF on a buf_2 then read 0.14 ns below the repair at
# sign-off, so the repair aims at 0.10 plus that gap plus 10 ps. Power
# recovery on the global routes keeps another 40 ps for the detailed routes
# (ns).
export ROUTED_SETUP_MARGIN  = 0.25
export RECOVER_SETUP_MARGIN = 0.29

# Routed wires came out longer than the estimates, and an SRAM output
# (64 fF at most) and a buffer then broke their capacitance limits, so
# repair aims 20% under the limits of slew and capacitance.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

# The data transition limit of every mode's constraints (ns). After the
# routed repair, a net still over the repair target takes a buffer on its
# extracted wire (flow/slew_eco.tcl).
export SLEW_LIMIT  = 1.25

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Signals use Metal1 to Metal5. Metal1 holds the rails and cell pins, so
# the router reaches it only through pin access, as the platform intends.
# TopMetal1 carries the grid and TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export FASTROUTE_TCL         = $(FLOW_DIR)fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)post_global_route.tcl

# Antennas are repaired in the hook above with a margin, in place of the
# plain repair of the step, after a second setup repair with this margin.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GRT_SETUP_MARGIN             = 0.3

# --------------------------------------------------------------------------
# Detailed route and fill
# --------------------------------------------------------------------------

# Decap cells break rule M1.b next to the rails, so only fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# --------------------------------------------------------------------------
# Level
# --------------------------------------------------------------------------

# A speed grade's own settings follow here and override those above. The
# top Makefile passes XDE_LEVEL; the base revision has no such file.
-include $(FLOW_DIR)$(XDE_LEVEL).mk
