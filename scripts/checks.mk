# ==========================================================================
# checks.mk : targets of the project's own sign-off scripts
# ==========================================================================

CHECK_DIR     := build/checks
CHECK_NETLIST ?= $(BUILD)/views/xde.v
CHECK_DEF     ?= $(BUILD)/final/xde_final.def
CHECK_GDS     ?= $(BUILD)/final/xde.gds
CHECK_VIEWS   ?= $(BUILD)/views
CHECK_CHAINS  ?= $(BUILD)/scan_chains.txt

# Leaves of u_regs and the MAC control keep two of the eight clock loads
# free for the flops of the alarm change.
LEAF_FANOUT_LIMIT := 6

.PHONY: check-scan check-clocks check-leaves check-tm2 own-checks

# Every check runs, so one miss does not hide another.
own-checks:
	@status=0; \
	for target in check-scan check-clocks check-leaves check-tm2; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

check-scan:
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS)

check-clocks:
	env NETLIST=$(CHECK_NETLIST) VIEWS=$(CHECK_VIEWS) scripts/clock_tree.sh

check-leaves:
	@mkdir -p $(CHECK_DIR)
	@env DEF=$(CHECK_DEF) FANOUT_LIMIT=$(LEAF_FANOUT_LIMIT) \
	    LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    timeout 600 $(LAYOUT_CMD) scripts/leaf_fanout.tcl > $(CHECK_DIR)/leaf_fanout.log 2>&1; \
	    status=$$?; log=$(CHECK_DIR)/leaf_fanout.log; \
	    if grep -q '^leaf_fanout:' $$log; then sed -n '/^leaf_fanout:/,$$p' $$log; else tail -3 $$log; fi; \
	    if [ $$status -ne 0 ] || ! grep -q '^LEAF_FANOUT PASS' $$log; then \
	        echo "leaf_fanout: FAIL (exit $$status)"; exit 1; fi

check-tm2:
	python3 scripts/check_no_tm2.py $(CHECK_GDS)
