# ==========================================================================
# wiring.mk : routed connectivity by the router's check_wiring
# ==========================================================================

# Stands in for the sign-off's parasitics check where its extractor leaves
# a wire out of a connected net (README, open items). The router reads the
# final DEF and must report no fault (an open or a short).
WIRING_DEF   ?= $(CHECK_DEF)
WIRING_LEFS   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
WIRING_BAD   := $(CHECK_DIR)/check_wiring_bad

.PHONY: check-wiring check-wiring-bad

check-wiring:
	@mkdir -p $(CHECK_DIR)
	@test -f $(WIRING_DEF) || { echo "check-wiring: no $(WIRING_DEF)"; exit 1; }
	env DEF=$(WIRING_DEF) LEFS="$(WIRING_LEFS)" $(LAYOUT_CMD) -no_splash tools/check_wiring.tcl \
	    > $(CHECK_DIR)/check_wiring.log 2>&1 || { tail -5 $(CHECK_DIR)/check_wiring.log; exit 1; }
	@grep -q "check_wiring: 0 faults" $(CHECK_DIR)/check_wiring.log \
	    || { grep -E "^(Open|Short)|check_wiring:" $(CHECK_DIR)/check_wiring.log | head; \
	         echo "check-wiring: FAIL on $(WIRING_DEF)"; exit 1; }
	@echo "check-wiring: no fault in $(WIRING_DEF)"

# Passes only when the check fails on the final DEF with one routed net cut
check-wiring-bad:
	@mkdir -p $(WIRING_BAD)
	@test -f $(WIRING_DEF) || { echo "check-wiring-bad: no $(WIRING_DEF)"; exit 1; }
	@net=$$(awk '/^NETS/{n=1} n && /^ *- / {name=$$2} n && /ROUTED/ {print name; exit}' $(WIRING_DEF)); \
	env DEF=$(WIRING_DEF) LEFS="$(WIRING_LEFS)" CUT_NET=$$net $(LAYOUT_CMD) -no_splash tools/check_wiring.tcl \
	    > $(WIRING_BAD)/check_wiring.log 2>&1; \
	if grep -q "check_wiring: 0 faults" $(WIRING_BAD)/check_wiring.log \
	        || ! grep -q "^Open $$net " $(WIRING_BAD)/check_wiring.log; then \
	    echo "check-wiring-bad: the cut net $$net was not caught"; exit 1; fi; \
	echo "check-wiring-bad: cut net $$net caught"
