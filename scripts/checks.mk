# ==========================================================================
# checks.mk : targets of the project's own sign-off scripts
# ==========================================================================

CHECK_DIR     ?= build/checks
CHECK_NETLIST ?= $(BUILD)/views/xde.v
CHECK_DEF     ?= $(BUILD)/final/xde_final.def
CHECK_GDS     ?= $(BUILD)/final/xde.gds
CHECK_VIEWS   ?= $(BUILD)/views
CHECK_CHAINS  ?= $(BUILD)/scan_chains.txt
CHECK_PLAN    ?= $(BUILD)/floorplan/floorplan.txt
CHECK_SIGNOFF ?= build/signoff/xde/report.json

# The leaves that the alarm change's flop and the derivative's spare flops
# hang on keep two of the eight clock loads free. The ECO revision may use
# them. The cells are those that the flow splits leaves for.
LEAF_FANOUT_LIMIT ?= 6
LEAF_ROOM_CELLS   ?= $(shell sed -n 's/^export CLOCK_ROOM_CELLS *= *//p' flow/config.mk)

.PHONY: check-scan check-scan-bad check-clocks check-leaves check-tm2 check-floorplan check-xcheck \
        check-view-timing check-constant-nets check-constant-nets-bad own-checks

# Every check runs, so one miss does not hide another.
own-checks:
	@status=0; \
	for target in check-scan check-scan-bad check-clocks check-leaves check-tm2 check-floorplan \
	              check-xcheck check-view-timing check-constant-nets check-constant-nets-bad; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# The capture case compares with the unscanned netlist of synthesis.
CHECK_REFERENCE ?= $(dir $(CHECK_NETLIST))../synth/xde.v

# A layout with spare flops names them, and any that carry a register of
# the reference, in CHECK_SCAN_ARGS.
CHECK_SCAN_ARGS ?=

check-scan:
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --reference $(CHECK_REFERENCE) --scratch $(CHECK_DIR)/scan_shift $(CHECK_SCAN_ARGS)

# Passes only when each cut copy of the netlist fails its case with a leak,
# a capture mismatch or, for the cut output gates, scan_out away from 0
# before the shift enable. That is what a missing gate shows wherever no
# chain ends on a secret flop that holds a one then, as in the three-way
# derivative. Any other failure, a crash included, fails the target.
SCAN_CUTS    := clear shift fall capture output
SCAN_CUT_DIR := $(CHECK_DIR)/scan_cut

check-scan-bad:
	@mkdir -p $(SCAN_CUT_DIR)
	@status=0; \
	for cut in $(SCAN_CUTS); do \
	    case $$cut in \
	        fall)    scan_case=fall;    marker='SECRET LEAK' ;; \
	        capture) scan_case=capture; marker='CAPTURE MISMATCH' ;; \
	        output)  scan_case=secret;  marker='(SECRET LEAK|secret case: chain [0-9]+: scan_out\[[0-9]+\] is not 0 in [0-9]+ of [0-9]+ functional cycles with scan_en low)' ;; \
	        *)       scan_case=secret;  marker='SECRET LEAK' ;; \
	    esac; \
	    log=$(SCAN_CUT_DIR)/$$cut.log; \
	    python3 scripts/scan_cut.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --cut $$cut \
	        --output $(SCAN_CUT_DIR)/xde_$$cut.v > $$log 2>&1 \
	    && python3 scripts/scan_shift.py $(SCAN_CUT_DIR)/xde_$$cut.v --chains $(CHECK_CHAINS) \
	        --case $$scan_case --reference $(CHECK_REFERENCE) $(CHECK_SCAN_ARGS) \
	        --scratch $(SCAN_CUT_DIR)/$$cut >> $$log 2>&1; \
	    code=$$?; \
	    grep -E '^scan_cut: [a-z]+ cut|^register|^u_|SECRET LEAK|CAPTURE MISMATCH|capture case: chain|is not 0 in|FAIL' \
	        $$log; \
	    if [ $$code -ne 0 ] && grep -qE "^scan_shift: $$marker" $$log; then \
	        echo "check-scan-bad: $$cut cut caught"; \
	    else \
	        echo "check-scan-bad: FAIL, the $$cut cut was not caught (exit $$code, see $$log)"; status=1; \
	    fi; \
	done; \
	exit $$status

# Scan run of the testbench in Verilator with the kit's cell models. The
# -bad target builds with the models as shipped and passes only when the
# build succeeds and the runs then fail.
SCAN_RUN_DIR := $(CHECK_DIR)/scan_run

.PHONY: scan-run-kit-models scan-run-kit-models-bad

scan-run-kit-models:
	tools/scan_run_sim.sh $(SCAN_RUN_DIR)/copy

scan-run-kit-models-bad:
	@mkdir -p $(SCAN_RUN_DIR)
	@log=$(SCAN_RUN_DIR)/shipped.log; \
	KIT_MODELS=shipped tools/scan_run_sim.sh $(SCAN_RUN_DIR)/shipped > $$log 2>&1; \
	code=$$?; \
	cat $$log; \
	if [ $$code -ne 0 ] && grep -q '^scan run, start [a-z0-9]*: FAIL' $$log \
	        && ! grep -q 'build failed' $$log; then \
	    echo "scan-run-kit-models-bad: the shipped models fail the scan run, as expected"; \
	else \
	    echo "scan-run-kit-models-bad: FAIL, no failing scan run with the shipped models (exit $$code)"; \
	    exit 1; \
	fi

check-clocks:
	env NETLIST=$(CHECK_NETLIST) VIEWS=$(CHECK_VIEWS) scripts/clock_tree.sh

check-leaves:
	@mkdir -p $(CHECK_DIR)
	@env DEF=$(CHECK_DEF) FANOUT_LIMIT=$(LEAF_FANOUT_LIMIT) GROUPS="$(LEAF_ROOM_CELLS)" \
	    LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    timeout 600 $(LAYOUT_CMD) scripts/leaf_fanout.tcl > $(CHECK_DIR)/leaf_fanout.log 2>&1; \
	    status=$$?; log=$(CHECK_DIR)/leaf_fanout.log; \
	    if grep -q '^leaf_fanout:' $$log; then sed -n '/^leaf_fanout:/,$$p' $$log; else tail -3 $$log; fi; \
	    if [ $$status -ne 0 ] || ! grep -q '^LEAF_FANOUT PASS' $$log; then \
	        echo "leaf_fanout: FAIL (exit $$status)"; exit 1; fi

check-tm2:
	python3 scripts/check_no_tm2.py $(CHECK_GDS)

check-floorplan:
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --config flow/config.mk --lef $(SRAM_LEFS) \
	    --floorplan $(CHECK_PLAN) --chains $(CHECK_CHAINS) $(CHECK_FLOORPLAN_ARGS)

# Four-state reset check of the final netlist
check-xcheck:
	env NETLIST=$(abspath $(CHECK_NETLIST)) scripts/xcheck.sh

# Worst slack of each mode and corner on the hand-off views, in a plain
# timing session, against the figures of the sign-off run
check-view-timing:
	python3 scripts/view_timing.py --views $(CHECK_VIEWS) --netlist $(CHECK_NETLIST) \
	    --signoff $(CHECK_SIGNOFF) --scratch $(CHECK_DIR)/view_timing

# Slew of the scan_en and scan_mode trees at each corner, with the case
# analysis of the functional views taken off. Sign-off holds both ports
# constant in every mode, so its own slew check reads none of these pins.
CONSTANT_NET_CORNERS ?= slow typ fast
CONSTANT_NET_LIMIT   ?= 1.25
CONSTANT_NET_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# $(1) corner, $(2) log, $(3) damage
define constant_nets
	env DEF=$(CHECK_DEF) LEFS="$(CONSTANT_NET_LEFS)" LIBS="$(LIBS_$(1))" CORNER=$(1) \
	    SPEF=$(CHECK_VIEWS)/xde_$(1).spef SDC=$(CHECK_VIEWS)/xde_func_$(1).sdc SLEW_LIMIT=$(CONSTANT_NET_LIMIT) \
	    PLATFORM_DIR=$(PLATFORM_DIR) DAMAGE=$(3) timeout 900 $(LAYOUT_CMD) scripts/constant_nets.tcl > $(2) 2>&1
endef

check-constant-nets:
	@mkdir -p $(CHECK_DIR)/constant_nets
	@status=0; \
	for corner in $(CONSTANT_NET_CORNERS); do \
	    log=$(CHECK_DIR)/constant_nets/$$corner.log; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) constant-nets-corner \
	        CONSTANT_NET_CORNER=$$corner CONSTANT_NET_LOG=$$log; code=$$?; \
	    grep -E "^(constant_nets|CONSTANT_NETS)" $$log || tail -3 $$log; \
	    if [ $$code -ne 0 ] || ! grep -q "^CONSTANT_NETS PASS $$corner$$" $$log; then \
	        echo "constant_nets: FAIL at $$corner (exit $$code)"; status=1; fi; \
	done; \
	exit $$status

.PHONY: constant-nets-corner
constant-nets-corner:
	$(call constant_nets,$(CONSTANT_NET_CORNER),$(CONSTANT_NET_LOG),)

# The same check on the slow corner with the shift-enable tree collapsed
# onto one of its drivers, which must fail
check-constant-nets-bad:
	@mkdir -p $(CHECK_DIR)/constant_nets
	@log=$(CHECK_DIR)/constant_nets/bad.log; \
	$(call constant_nets,slow,$$log,collapse); code=$$?; \
	grep -E "^(constant_nets|CONSTANT_NETS)" $$log | head -14 || tail -3 $$log; \
	if [ $$code -eq 0 ] || ! grep -q "^CONSTANT_NETS FAIL slow$$" $$log \
	        || ! grep -q "^constant_nets: damage moved" $$log; then \
	    echo "constant-nets-bad: the collapsed tree was not caught (exit $$code)"; exit 1; fi
	@echo "constant-nets-bad: collapsed shift-enable tree caught"

# --------------------------------------------------------------------------
# Power breakdown
# --------------------------------------------------------------------------

# Sign-off power of one layout by group, unit and cell class. Not one of
# the own checks, because it has no limit beyond the total of report.json.
BREAKDOWN_DIR   ?= build/signoff/$(LEVEL)
BREAKDOWN_OUT   ?= $(CHECK_DIR)/power_breakdown.txt
BREAKDOWN_BANKS ?= 40
BREAKDOWN_BAD   := $(CHECK_DIR)/power_breakdown_bad
BREAKDOWN_LINE  ?= 1000

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@mkdir -p $(dir $(BREAKDOWN_OUT))
	python3 scripts/power_breakdown.py $(BREAKDOWN_DIR) --top-banks $(BREAKDOWN_BANKS) --out $(BREAKDOWN_OUT)

# Passes only when a copy of the power table with one total made
# non-numeric is refused at that line. The other inputs are links to the
# originals.
power-breakdown-bad:
	rm -rf $(BREAKDOWN_BAD) && mkdir -p $(BREAKDOWN_BAD)/power
	for input in activity layout report.json; do ln -s $(abspath $(BREAKDOWN_DIR))/$$input $(BREAKDOWN_BAD)/$$input; done
	sed '$(BREAKDOWN_LINE)s/\t[^\t]*$$/\tbroken/' $(BREAKDOWN_DIR)/power/instances.tsv > $(BREAKDOWN_BAD)/power/instances.tsv
	@! cmp -s $(BREAKDOWN_DIR)/power/instances.tsv $(BREAKDOWN_BAD)/power/instances.tsv \
	    || { echo "power-breakdown-bad: the copy was not changed"; exit 1; }
	@python3 scripts/power_breakdown.py $(BREAKDOWN_BAD) > $(BREAKDOWN_BAD)/result.txt 2>&1; status=$$?; \
	cat $(BREAKDOWN_BAD)/result.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^power_breakdown: FAIL .*/instances.tsv:$(BREAKDOWN_LINE): total_w is not a number ('broken')" \
	        $(BREAKDOWN_BAD)/result.txt; then \
	    echo "power-breakdown-bad: the damaged power table was not caught"; exit 1; fi
	@echo "power-breakdown-bad: damaged power table caught"

# --------------------------------------------------------------------------
# Reset nets sampled as data
# --------------------------------------------------------------------------

# Registers whose data input reads a net of the reset tree, and registers
# that read a register cleared by a reset that does not clear them, on the
# synthesized netlist in the functional mode of constraints/xde_func.sdc.
# reset-data-levels runs it on the synthesis of every level.
RESET_DATA_NETLIST ?= $(NETLIST)
RESET_DATA_LEVELS  := build/xde/synth/xde.v build/eco/synth/xde.v build/xde_150/synth/xde.v \
                      build/xde_150_eco/synth/xde.v build/xde_3w/synth/xde.v build/xde_3w_eco/synth/xde.v
RESET_DATA_CASE    ?= scan_mode=0 scan_en=0
RESET_DATA_BAD     := $(CHECK_DIR)/reset_data_bad

.PHONY: reset-data reset-data-bad reset-data-levels

reset-data:
	python3 scripts/reset_data.py $(RESET_DATA_NETLIST) $(addprefix --case ,$(RESET_DATA_CASE))

reset-data-levels:
	@status=0; \
	for netlist in $(RESET_DATA_LEVELS); do \
	    echo "reset-data: $$netlist"; \
	    python3 scripts/reset_data.py $$netlist $(addprefix --case ,$(RESET_DATA_CASE)) || status=1; \
	done; \
	exit $$status

# Passes only when the check fails on the netlist of tests/cases, where
# seen_q reads the reset of busy_q, and names that flop.
reset-data-bad:
	@mkdir -p $(RESET_DATA_BAD)
	@python3 scripts/reset_data.py tests/cases/reset_data_bad.v > $(RESET_DATA_BAD)/result.txt 2>&1; status=$$?; \
	cat $(RESET_DATA_BAD)/result.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^seen_q\$$_DFF_PN0_ .* link_rst_n .* rst_b_n (port)$$' \
	        $(RESET_DATA_BAD)/result.txt; then \
	    echo "reset-data-bad: the sampled reset net was not caught"; exit 1; fi
	@echo "reset-data-bad: sampled reset net caught"

# Passes only when the check fails on the netlist of tests/cases, where
# done_q and the clock gate of shadow_q read a flop of another reset, and
# names both flops.
RESET_CROSSING_BAD := $(CHECK_DIR)/reset_crossing_bad

.PHONY: reset-crossing-bad
reset-crossing-bad:
	@mkdir -p $(RESET_CROSSING_BAD)
	@python3 scripts/reset_data.py tests/cases/reset_crossing_bad.v > $(RESET_CROSSING_BAD)/result.txt 2>&1; status=$$?; \
	cat $(RESET_CROSSING_BAD)/result.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^reset_crossing: FAIL, 2 of ' $(RESET_CROSSING_BAD)/result.txt \
	        || ! grep -q '^done_q\$$_DFF_PN0_ .* rst_b_n .* busy_q\$$_DFF_PN0_ (rst_a_n)$$' $(RESET_CROSSING_BAD)/result.txt \
	        || ! grep -q '^shadow_q\$$_DFF_PN0_ .* rst_b_n .* busy_q\$$_DFF_PN0_ (rst_a_n)$$' $(RESET_CROSSING_BAD)/result.txt; then \
	    echo "reset-crossing-bad: the reset crossing was not caught"; exit 1; fi
	@echo "reset-crossing-bad: reset crossing caught"
