# ==========================================================================
# reset_skew.mk : ring reset skew runs of the register handshake
# ==========================================================================

ifndef RESET_SKEW_MK_READ
RESET_SKEW_MK_READ := 1

SHELL := /bin/bash

include tools/sim.mk

RESET_SKEW_DIR   ?= build/reset_skew
RESET_SKEW_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_SKEW_RTL   := xde_pkg.sv xde_sync.sv xde_reset_sync.sv xde_clock_gate.sv xde_regs.sv xde_ring_node.sv
RESET_SKEW_TB    := tb/xde_ring_master.sv tb/reset_skew_tb.sv
RESET_SKEW_PATCH := tb/reset_skew_bad.patch
RESET_SKEW_LIMIT := 3600

# The bad copy fails at every rest trial after a commit, so the first
# delay set alone shows it.
RESET_SKEW_BAD_ARGS ?= +sets=1

# Sweep steps of the present RTL, empty for the whole sweep
RESET_SKEW_ARGS ?=

.PHONY: reset-skew reset-skew-bad

# File list of a run: RTL folder, list
define reset_skew_list
	@test -n "$(PDK_ROOT)" || { echo "reset-skew: PDK_ROOT is not set"; exit 1; }
	@{ for file in $(RESET_SKEW_RTL); do echo $(1)/$$file; done; \
	  echo $(RESET_SKEW_KIT)/sg13g2_udp.v; \
	  echo $(RESET_SKEW_KIT)/sg13g2_stdcell.v; \
	  for file in $(RESET_SKEW_TB); do echo $(abspath $$file); done; } > $(2)
	@while read -r file; do \
	    test -f $$file || { echo "reset-skew: missing $$file"; exit 1; }; \
	done < $(2)
endef

# --------------------------------------------------------------------------
# Present RTL
# --------------------------------------------------------------------------

reset-skew:
	@rm -rf $(RESET_SKEW_DIR)/rtl
	@mkdir -p $(RESET_SKEW_DIR)/rtl
	$(call reset_skew_list,$(abspath rtl),$(RESET_SKEW_DIR)/rtl/files.f)
	@log=$(RESET_SKEW_DIR)/rtl/run.log; status=0; \
	timeout $(RESET_SKEW_LIMIT) $(SKEW_SIM_CMD) -f $(RESET_SKEW_DIR)/rtl/files.f $(RESET_SKEW_ARGS) \
	    > $$log 2>&1 || status=$$?; \
	grep '^FAIL' $$log | head -20; \
	verdict=$$(grep -E '^RESET-SKEW (PASS|FAIL)' $$log | tail -1); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -qE '^RESET-SKEW PASS [1-9][0-9]* trials$$'; then \
	    echo "reset-skew: $$verdict"; \
	else \
	    echo "reset-skew: FAIL (exit $$status) $${verdict:-no verdict}, see $$log"; exit 1; \
	fi

# --------------------------------------------------------------------------
# Bad copy
# --------------------------------------------------------------------------

# A copy of rtl/ whose seen flag is cleared by the ring reset port again.
# The target passes only when the bench ends in its own failing verdict.
reset-skew-bad:
	@rm -rf $(RESET_SKEW_DIR)/bad
	@mkdir -p $(RESET_SKEW_DIR)/bad
	@cp -r rtl $(RESET_SKEW_DIR)/bad/rtl
	@patch -d $(RESET_SKEW_DIR)/bad -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch \
	    < $(RESET_SKEW_PATCH) > $(RESET_SKEW_DIR)/bad/patch.log 2>&1 \
	    && ! grep -qiE "offset|fuzz|reject|ignored" $(RESET_SKEW_DIR)/bad/patch.log \
	    || { cat $(RESET_SKEW_DIR)/bad/patch.log; echo "reset-skew-bad: $(RESET_SKEW_PATCH) does not apply cleanly"; exit 1; }
	$(call reset_skew_list,$(abspath $(RESET_SKEW_DIR)/bad/rtl),$(RESET_SKEW_DIR)/bad/files.f)
	@log=$(RESET_SKEW_DIR)/bad/run.log; status=0; \
	timeout $(RESET_SKEW_LIMIT) $(SKEW_SIM_CMD) -f $(RESET_SKEW_DIR)/bad/files.f $(RESET_SKEW_BAD_ARGS) \
	    > $$log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^RESET-SKEW (PASS|FAIL)' $$log | tail -1); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && ! grep -q 'time-out' $$log \
	        && echo "$$verdict" | grep -qE '^RESET-SKEW FAIL [1-9][0-9]* of [1-9][0-9]* trials$$'; then \
	    echo "reset-skew-bad: caught, $$verdict"; \
	    grep '^FAIL' $$log | head -5 | sed 's/^/    /'; \
	else \
	    echo "reset-skew-bad: NOT CAUGHT (exit $$status) $${verdict:-no verdict}, see $$log"; exit 1; \
	fi

endif
