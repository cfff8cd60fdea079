# ==========================================================================
# tools.mk : tool command lines of the xde flow
# ==========================================================================

SYNTH_EXE  := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIV_EXE  := eqcheck

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

define synth_run
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	env PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SYNTH_OUT=$(SYNTH_DIR) \
	    SYNTH_THREADS=$(THREADS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" \
	    RTL_FILE_LIST=$(RTL_LIST) DESIGN_NAME=xde SYNTH_SDC=$(FLOW_SDC) FLOW_DIR=flow \
	    $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
endef

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# The flow reads the router from OPENROAD_EXE. Its tree builder trades
# skew for slack unless -max_skew bounds it, and the skew target is 0.6 ns
# with the routing still to come, so the tree itself is held to 0.3 ns.
LAYOUT_CTS_ARGS = -max_skew 0.3

# After detailed routing the router repairs on extracted parasitics with a
# command of its own, in this hook.
LAYOUT_ROUTE_HOOK = $(abspath tools/post_route.tcl)

FLOW_TOOLS  = OPENROAD_EXE=$(LAYOUT_EXE) CTS_TOOL_ARGS="$(LAYOUT_CTS_ARGS)" \
              POST_DETAIL_ROUTE_TCL=$(LAYOUT_ROUTE_HOOK)
LAYOUT_CMD  = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with the inputs one level down.
EQ_DIR    = $(shell readlink -f $(BUILD))/eqcheck
EQ_CLOCKS = core_clk ring_clk

.PHONY: equivalence
equivalence: $(GP_NETLIST)
	test -d $(dir $(EQ_DIR))
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp $(GP_NETLIST_NOSCAN) $(EQ_DIR)/in/net.v
	$(SYNTH_EXE) ref --top xde $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v -f $(SYNTH_DIR)/sources.f \
	    > $(EQ_DIR)/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'xde'" \
	    "verilog_design2_top: 'xde'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(strip $(EQ_CLOCKS)))]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
