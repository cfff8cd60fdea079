# ==========================================================================
# eco.mk : alarm ECO sources, testbench and synthesis
# ==========================================================================

ifndef ECO_MK_READ
ECO_MK_READ := 1

SHELL   := /bin/bash
THREADS ?= 4

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/alarm_rtl.patch eco/alarm_tb.patch
ECO_APPLIED := $(ECO_SRC)/applied
ECO_LIST    := $(ECO_SRC)/files.f
ECO_DESIGN  := designs/xde_eco.json

include tools/eco.mk

.PHONY: eco-rtl eco-bench eco-synth eco-layout

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

eco-rtl: $(ECO_APPLIED)

# A patch must apply with no fuzz and no offset, so that any change of the
# base RTL or bench stops here instead of landing in the wrong place.
$(ECO_APPLIED): $(ECO_PATCHES) rtl/files.f $(wildcard rtl/*.sv tb/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    log=$(ECO_SRC)/$$(basename $$patch .patch).log; \
	    echo "patch -p1 < $$patch"; \
	    if ! patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch \
	            < $$patch > $$log 2>&1 || grep -qiE "offset|fuzz|reject|ignored" $$log; then \
	        cat $$log; echo "eco-rtl: $$patch does not apply cleanly"; exit 1; \
	    fi; \
	done
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f > $(ECO_LIST)
	touch $@

# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

ECO_BENCH_DIR  := $(ECO_BUILD)/bench
ECO_BENCH_LIST := $(ECO_BENCH_DIR)/files.f
ECO_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_TB_FILES   := xde_tb_pkg.sv xde_flash_model.sv xde_ring_master.sv xde_tb.sv

$(ECO_BENCH_LIST): $(ECO_APPLIED)
	@test -n "$(PDK_ROOT)" || { echo "eco-bench: PDK_ROOT is not set"; exit 1; }
	mkdir -p $(ECO_BENCH_DIR)
	{ grep -v '^[[:space:]]*$$' $(ECO_LIST); \
	  echo $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	               RM_IHPSG13_1P_64x64_c2_bm_bist; do \
	      echo $(ECO_KIT)/sg13g2_sram/verilog/$$model.v; \
	  done; \
	  for file in $(ECO_TB_FILES); do echo $(ECO_SRC)/tb/$$file; done; } > $@.tmp
	@while read -r file; do \
	    test -f $$file || { echo "eco-bench: missing $$file"; exit 1; }; \
	done < $@.tmp
	mv $@.tmp $@

# The runs and their arguments are those of the design description, so the
# bench here and the sign-off bench run the same list.
eco-bench: $(ECO_BENCH_LIST)
	@test -f $(ECO_DESIGN) || { echo "eco-bench: missing $(ECO_DESIGN)"; exit 1; }
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(ECO_DESIGN) > $(ECO_BENCH_DIR)/runs.txt
	@test -s $(ECO_BENCH_DIR)/runs.txt || { echo "eco-bench: no runs in $(ECO_DESIGN)"; exit 1; }
	@failed=0; \
	while read -r arguments; do \
	    name=$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-'); \
	    log=$(ECO_BENCH_DIR)/$$name.log; \
	    timeout 300 $(ECO_SIM_CMD) -f $(ECO_BENCH_LIST) $$arguments +period_ns=7.5 > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	        echo "$$arguments: pass"; \
	    else \
	        echo "$$arguments: FAIL (exit $$status) $$verdict, see $$log"; failed=1; \
	    fi; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	exit $$failed

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The same script and settings as the base, on the patched file list. The
# definitions come from the top Makefile, so this target runs through it.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/xde.v
BASE_CELLS    := build/xde/synth/xde_cells.rpt

eco-synth: $(ECO_NETLIST)
	@grep -E " cells$$| sg13g2_dfrbpq_1$$" $(ECO_SYNTH_DIR)/xde_cells.rpt | sed 's/^/eco: /'
	@if [ -f $(BASE_CELLS) ]; then grep -E " cells$$| sg13g2_dfrbpq_1$$" $(BASE_CELLS) | sed 's/^/base:/'; fi

$(ECO_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): RTL_LIST  := $(ECO_LIST)
$(ECO_NETLIST): $(ECO_APPLIED) $(wildcard constraints/*.sdc constraints/*.tcl) tools/synth.tcl tools/tools.mk
	$(if $(value synth_run),,@echo "eco-synth: run it through the top Makefile (make -f Makefile -f eco/eco.mk eco-synth)"; exit 1)
	$(synth_run)

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

eco-layout:
	@echo "eco-layout: not built yet"
	@exit 1

endif
