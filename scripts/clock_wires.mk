# ==========================================================================
# clock_wires.mk : clock net wiring of an ECO against its base
# ==========================================================================

CLOCK_WIRES_BASE ?= $(BUILD)/final/xde_final.def
CLOCK_WIRES_DEF  ?= $(ECO_DEF)
CLOCK_WIRES_MODE ?= strict
CLOCK_WIRES_DIR  ?= $(CHECK_DIR)/clock_wires
CLOCK_WIRES_OUT  ?= $(CLOCK_WIRES_DIR)/$(CLOCK_WIRES_MODE).txt

# Report mode reads the insertion delay and skew from clock_tree output
# for the views beside each DEF. Without CLOCK_WIRES_TREE_LOGS the target
# runs check-clocks on both, about a minute each.
CLOCK_WIRES_BASE_NETLIST ?= $(patsubst %/final/,%/views/xde.v,$(dir $(CLOCK_WIRES_BASE)))
CLOCK_WIRES_NETLIST      ?= $(patsubst %/final/,%/views/xde.v,$(dir $(CLOCK_WIRES_DEF)))
CLOCK_WIRES_TREE_LOGS    ?=

# Strict mode lets these clock nets differ, and the nets on the CLK pins
# of these instances in the ECO DEF. A register's name stands for its
# synthesized flop (u_regs.alarm_sticky_q). A metal-only ECO names its
# sticky flop in the FLOP line of its spare list, CLOCK_WIRES_SPARES.
CLOCK_WIRES_ALLOW       ?=
CLOCK_WIRES_ALLOW_SINKS ?=
CLOCK_WIRES_SPARES      ?=
CLOCK_WIRES_SPARE_FLOPS  = $(if $(CLOCK_WIRES_SPARES),$(shell awk '$$2 == "FLOP" { print $$3 }' \
                             $(CLOCK_WIRES_SPARES) 2>/dev/null))
CLOCK_WIRES_ALLOW_ARGS   = $(foreach net,$(CLOCK_WIRES_ALLOW),--allow '$(net)') \
                           $(foreach sink,$(CLOCK_WIRES_ALLOW_SINKS) $(CLOCK_WIRES_SPARE_FLOPS),--allow-sink '$(sink)')

# One Metal2 track (0.48 um) in DEF units
CLOCK_WIRES_PITCH ?= 480
CLOCK_WIRES_BAD   ?= $(CLOCK_WIRES_DIR)/bad

# Leaf of the sticky flop, timed on the views of each side. Without tree
# logs the target runs check-clocks on both, about a minute each.
CLOCK_LEAF_SINK         ?= $(firstword $(CLOCK_WIRES_ALLOW_SINKS) $(CLOCK_WIRES_SPARE_FLOPS))
CLOCK_LEAF_BASE_NETLIST ?= $(CLOCK_WIRES_BASE_NETLIST)
CLOCK_LEAF_ECO_NETLIST  ?= $(CLOCK_WIRES_NETLIST)
CLOCK_LEAF_BASE_VIEWS   ?= $(patsubst %/,%,$(dir $(CLOCK_LEAF_BASE_NETLIST)))
CLOCK_LEAF_ECO_VIEWS    ?= $(patsubst %/,%,$(dir $(CLOCK_LEAF_ECO_NETLIST)))
CLOCK_LEAF_BASE_TREE    ?=
CLOCK_LEAF_ECO_TREE     ?=
CLOCK_LEAF_SDC          ?= constraints/xde_func.sdc
CLOCK_LEAF_DIR          ?= $(CLOCK_WIRES_DIR)/leaf
CLOCK_LEAF_OUT          ?= $(CLOCK_WIRES_DIR)/leaf.txt

# --------------------------------------------------------------------------
# ECO levels
# --------------------------------------------------------------------------

# Settings of each ECO for a make of its own, as in
# make check-clock-wires $(CLOCK_WIRES_X3W_ECO)
CLOCK_WIRES_XDE_ECO  = CHECK_DIR=build/checks_eco CLOCK_WIRES_BASE=build/xde/final/xde_final.def \
                       CLOCK_WIRES_DEF=build/eco/final/xde_eco_final.def \
                       CLOCK_WIRES_ALLOW_SINKS=u_regs.alarm_sticky_q
CLOCK_WIRES_X150_ECO = CHECK_DIR=build/checks_150_eco CLOCK_WIRES_BASE=build/xde_150/final/xde_final.def \
                       CLOCK_WIRES_DEF=build/xde_150_eco/final/xde_eco_final.def \
                       CLOCK_WIRES_ALLOW_SINKS=u_regs.alarm_sticky_q
CLOCK_WIRES_X3W_ECO  = CHECK_DIR=build/checks_3w_eco CLOCK_WIRES_BASE=build/xde_3w/final/xde_final.def \
                       CLOCK_WIRES_DEF=build/xde_3w_eco/final/xde_eco_final.def \
                       CLOCK_WIRES_SPARES=build/xde_3w_eco/layout/spares.txt

.PHONY: check-clock-wires clock-wires-bad clock-leaf

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

check-clock-wires:
	@case "$(CLOCK_WIRES_MODE)" in strict|report) ;; \
	    *) echo "check-clock-wires: CLOCK_WIRES_MODE must be strict or report"; exit 1 ;; esac
	@if [ -n "$(CLOCK_WIRES_SPARES)" ]; then \
	    test -f $(CLOCK_WIRES_SPARES) || { echo "check-clock-wires: missing file $(CLOCK_WIRES_SPARES)"; exit 1; }; \
	    test -n "$(CLOCK_WIRES_SPARE_FLOPS)" || { echo "check-clock-wires: no FLOP line in $(CLOCK_WIRES_SPARES)"; exit 1; }; \
	fi
	@mkdir -p $(CLOCK_WIRES_DIR)
	@args=""; \
	if [ "$(CLOCK_WIRES_MODE)" = report ]; then \
	    logs="$(CLOCK_WIRES_TREE_LOGS)"; \
	    if [ -z "$$logs" ]; then \
	        for side in base:$(CLOCK_WIRES_BASE_NETLIST) eco:$(CLOCK_WIRES_NETLIST); do \
	            netlist=$${side#*:}; log=$(CLOCK_WIRES_DIR)/tree_$${side%%:*}.log; \
	            echo "check-clock-wires: clock tree of $$netlist, see $$log"; \
	            $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clocks \
	                CHECK_NETLIST=$$netlist CHECK_VIEWS=$$(dirname $$netlist) > $$log 2>&1 \
	                || echo "check-clock-wires: the clock tree check failed on $$netlist"; \
	            logs="$$logs $$log"; \
	        done; \
	    fi; \
	    args="--base-netlist $(CLOCK_WIRES_BASE_NETLIST) --netlist $(CLOCK_WIRES_NETLIST)"; \
	    for log in $$logs; do args="$$args --tree-log $$log"; done; \
	fi; \
	python3 scripts/clock_wires.py --$(CLOCK_WIRES_MODE) --base $(CLOCK_WIRES_BASE) --def $(CLOCK_WIRES_DEF) \
	    --out $(CLOCK_WIRES_OUT) $$args $(if $(filter strict,$(CLOCK_WIRES_MODE)),$(CLOCK_WIRES_ALLOW_ARGS))

# --------------------------------------------------------------------------
# Moved clock segment
# --------------------------------------------------------------------------

# The copy moves the first vertical Metal2 wire of the first clock net by
# one track. It is compared with the DEF it came from, so that net must be
# the only difference, with one segment removed and one added. The same
# comparison must still fail with the next clock net allowed, and pass
# with the moved net allowed.
clock-wires-bad:
	rm -rf $(CLOCK_WIRES_BAD) && mkdir -p $(CLOCK_WIRES_BAD)
	awk -v pitch=$(CLOCK_WIRES_PITCH) -v record=$(CLOCK_WIRES_BAD)/moved_net.txt \
	    -v next_record=$(CLOCK_WIRES_BAD)/next_net.txt ' \
	    /^NETS / { nets = 1 } \
	    /^END NETS/ { nets = 0 } \
	    nets && $$1 == "-" { net = $$2; clock = 0 } \
	    nets && / USE CLOCK/ { clock = 1; if (moved && !listed && net != moved_net) { print net > next_record; listed = 1 } } \
	    nets && clock && !moved && $$1 == "NEW" && $$2 == "Metal2" && NF == 10 && $$3 == "(" && $$8 == "*" { \
	        before = $$0; $$4 += pitch; moved = 1; moved_net = net; \
	        print net > record; print "line " NR ": " before > record; print "moved: " $$0 > record } \
	    { print }' $(CLOCK_WIRES_DEF) > $(CLOCK_WIRES_BAD)/moved.def
	@test -s $(CLOCK_WIRES_BAD)/moved_net.txt || { echo "clock-wires-bad: no clock wire to move"; exit 1; }
	@test -s $(CLOCK_WIRES_BAD)/next_net.txt || { echo "clock-wires-bad: no clock net after the moved one"; exit 1; }
	@! cmp -s $(CLOCK_WIRES_DEF) $(CLOCK_WIRES_BAD)/moved.def \
	    || { echo "clock-wires-bad: the copy was not changed"; exit 1; }
	@sed 's/^/clock-wires-bad: /' $(CLOCK_WIRES_BAD)/moved_net.txt
	@net=$$(head -1 $(CLOCK_WIRES_BAD)/moved_net.txt); \
	python3 scripts/clock_wires.py --strict --base $(CLOCK_WIRES_DEF) --def $(CLOCK_WIRES_BAD)/moved.def \
	    --out $(CLOCK_WIRES_BAD)/report.txt > $(CLOCK_WIRES_BAD)/result.txt 2>&1; status=$$?; \
	cat $(CLOCK_WIRES_BAD)/result.txt; \
	if [ $$status -ne 1 ] || ! grep -qF "$$net: 1 segment removed, 1 added" $(CLOCK_WIRES_BAD)/result.txt \
	        || ! grep -q ", 1 changed$$" $(CLOCK_WIRES_BAD)/result.txt; then \
	    echo "clock-wires-bad: the moved segment of $$net was not caught (exit $$status)"; exit 1; fi
	@echo "clock-wires-bad: moved segment caught"
	@net=$$(head -1 $(CLOCK_WIRES_BAD)/moved_net.txt); other=$$(cat $(CLOCK_WIRES_BAD)/next_net.txt); \
	echo "clock-wires-bad: $$other allowed"; \
	python3 scripts/clock_wires.py --strict --base $(CLOCK_WIRES_DEF) --def $(CLOCK_WIRES_BAD)/moved.def \
	    --allow "$$other" --out $(CLOCK_WIRES_BAD)/report_other.txt > $(CLOCK_WIRES_BAD)/result_other.txt 2>&1; \
	status=$$?; grep '^clock_wires: [0-9]\|note\|FAIL' $(CLOCK_WIRES_BAD)/result_other.txt; \
	if [ $$status -ne 1 ] || ! grep -qF "$$net: 1 segment removed, 1 added" $(CLOCK_WIRES_BAD)/result_other.txt \
	        || ! grep -q ", 0 allowed, 1 changed$$" $(CLOCK_WIRES_BAD)/result_other.txt \
	        || ! grep -qF "note, allowed net $$other is equal in both DEFs" $(CLOCK_WIRES_BAD)/result_other.txt; then \
	    echo "clock-wires-bad: with $$other allowed, the moved segment of $$net was not caught (exit $$status)"; \
	    exit 1; fi; \
	echo "clock-wires-bad: $$net allowed"; \
	python3 scripts/clock_wires.py --strict --base $(CLOCK_WIRES_DEF) --def $(CLOCK_WIRES_BAD)/moved.def \
	    --allow "$$net" --out $(CLOCK_WIRES_BAD)/report_allowed.txt > $(CLOCK_WIRES_BAD)/result_allowed.txt 2>&1; \
	status=$$?; grep '^clock_wires: [0-9]\|PASS\|FAIL' $(CLOCK_WIRES_BAD)/result_allowed.txt; \
	if [ $$status -ne 0 ] || ! grep -q ", 1 allowed, 0 changed$$" $(CLOCK_WIRES_BAD)/result_allowed.txt; then \
	    echo "clock-wires-bad: the allowed net $$net still fails the check (exit $$status)"; exit 1; fi
	@echo "clock-wires-bad: moved segment caught on a net that is not allowed, and passed on the allowed one"

# --------------------------------------------------------------------------
# Leaf of the sticky flop
# --------------------------------------------------------------------------

# One session per side and corner. The ECO finds the leaf on the sink's
# CLK pin, and the base is timed on the net of that name, because the
# sink is absent there in the ECOs that add it.
define clock_leaf_run
	@env SIDE=$(1) CORNER=$(2) LIBS="$(LIBS_$(2))" NETLIST=$(3) SPEF=$(4)/xde_$(2).spef SDC=$(CLOCK_LEAF_SDC) \
	    LEAF_SINK='$(CLOCK_LEAF_SINK)' LEAF_NET=$(5) OUT=$(CLOCK_LEAF_DIR)/$(1)_$(2).txt \
	    timeout 600 $(LAYOUT_CMD) scripts/clock_leaf.tcl > $(CLOCK_LEAF_DIR)/$(1)_$(2).log 2>&1; \
	status=$$?; log=$(CLOCK_LEAF_DIR)/$(1)_$(2).log; \
	sed -n '/^clock_leaf:/,$$p' $$log | grep -v '^CLOCK_LEAF'; \
	if [ $$status -ne 0 ] || ! grep -q '^CLOCK_LEAF PASS$$' $$log; then \
	    grep -E '^(CLOCK_LEAF FAIL|Error|\[ERROR)' $$log | head -5; \
	    echo "clock-leaf: FAIL $(1)/$(2) (exit $$status), see $$log"; exit 1; fi

endef

clock-leaf:
	@if [ -n "$(CLOCK_WIRES_SPARES)" ]; then \
	    test -f $(CLOCK_WIRES_SPARES) || { echo "clock-leaf: missing file $(CLOCK_WIRES_SPARES)"; exit 1; }; \
	    test -n "$(CLOCK_WIRES_SPARE_FLOPS)" || { echo "clock-leaf: no FLOP line in $(CLOCK_WIRES_SPARES)"; exit 1; }; \
	fi
	@test -n "$(CLOCK_LEAF_SINK)" \
	    || { echo "clock-leaf: no sink, set CLOCK_LEAF_SINK or CLOCK_WIRES_SPARES"; exit 1; }
	rm -rf $(CLOCK_LEAF_DIR) && mkdir -p $(CLOCK_LEAF_DIR)
	$(foreach corner,slow typ fast,$(call clock_leaf_run,eco,$(corner),$(CLOCK_LEAF_ECO_NETLIST),$(CLOCK_LEAF_ECO_VIEWS),))
	$(foreach corner,slow typ fast,$(call clock_leaf_run,base,$(corner),$(CLOCK_LEAF_BASE_NETLIST),$(CLOCK_LEAF_BASE_VIEWS),$$(awk '$$1 == "net" { print $$2 }' $(CLOCK_LEAF_DIR)/eco_slow.txt)))
	@logs=""; \
	for side in base:$(CLOCK_LEAF_BASE_NETLIST):$(CLOCK_LEAF_BASE_TREE) eco:$(CLOCK_LEAF_ECO_NETLIST):$(CLOCK_LEAF_ECO_TREE); do \
	    name=$${side%%:*}; rest=$${side#*:}; netlist=$${rest%%:*}; log=$${rest#*:}; \
	    if [ -z "$$log" ]; then \
	        log=$(CLOCK_LEAF_DIR)/tree_$$name.log; \
	        echo "clock-leaf: clock tree of $$netlist, see $$log"; \
	        $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clocks \
	            CHECK_NETLIST=$$netlist CHECK_VIEWS=$$(dirname $$netlist) > $$log 2>&1 \
	            || echo "clock-leaf: the clock tree check failed on $$netlist"; \
	    fi; \
	    logs="$$logs --tree-log $$log"; \
	done; \
	python3 scripts/clock_leaf.py $(foreach side,eco base,$(foreach corner,slow typ fast,\
	    --result $(CLOCK_LEAF_DIR)/$(side)_$(corner).txt)) $$logs --out $(CLOCK_LEAF_OUT)
