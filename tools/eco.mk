# ==========================================================================
# eco.mk : tool commands of the alarm ECO
# ==========================================================================

ECO_SIM_EXE := poppy

# The kit cell models carry specify blocks, and the bench runs without
# delays, so timing checks are off.
ECO_SIM_CMD = $(ECO_SIM_EXE) sim --top xde_tb --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
              -nospecify

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

ECO_LAYOUT_EXE := /usr/local/bin/laypnr
ECO_LAYOUT_CMD  = $(ECO_LAYOUT_EXE) -exit -no_init -threads $(THREADS)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# The ECO netlist view against the patched RTL, set up as the base check
# in tools.mk. It runs through the top Makefile, which names the libraries.
ECO_EQ_EXE  := eqcheck
ECO_REF_EXE := gatesyn
ECO_EQ_DIR   = $(shell readlink -f $(ECO_BUILD))/eqcheck

eco-equivalence:
	@test -f "$(ECO_VIEW_NOSCAN)" || { echo "eco-equivalence: no ECO netlist view, run eco-views"; exit 1; }
	@test -n "$(SLOW_LIBS)" || { echo "eco-equivalence: run it through the top Makefile"; exit 1; }
	@test -d $(ECO_SYNTH_DIR)/stages || { echo "eco-equivalence: no synthesis stages, run eco-synth"; exit 1; }
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	cp $(ECO_VIEW_NOSCAN) $(ECO_EQ_DIR)/in/net.v
	$(ECO_REF_EXE) ref --top xde $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(ECO_EQ_DIR)/in/ref.found -o $(ECO_EQ_DIR)/in/ref.v -f $(ECO_SYNTH_DIR)/sources.f \
	    > $(ECO_EQ_DIR)/ref.log 2>&1 || (tail -20 $(ECO_EQ_DIR)/ref.log; exit 1)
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
	    "clock: [core_clk, ring_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && $(ECO_EQ_EXE) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "eco-equivalence: exit $$status, not proved"; exit 1; fi
