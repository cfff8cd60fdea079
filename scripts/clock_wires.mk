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

# One Metal2 track (0.48 um) in DEF units
CLOCK_WIRES_PITCH ?= 480
CLOCK_WIRES_BAD   ?= $(CLOCK_WIRES_DIR)/bad

.PHONY: check-clock-wires clock-wires-bad

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

check-clock-wires:
	@case "$(CLOCK_WIRES_MODE)" in strict|report) ;; \
	    *) echo "check-clock-wires: CLOCK_WIRES_MODE must be strict or report"; exit 1 ;; esac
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
	    --out $(CLOCK_WIRES_OUT) $$args

# --------------------------------------------------------------------------
# Moved clock segment
# --------------------------------------------------------------------------

# The copy moves the first vertical Metal2 wire of the first clock net by
# one track. It is compared with the DEF it came from, so that net must be
# the only difference, with one segment removed and one added.
clock-wires-bad:
	rm -rf $(CLOCK_WIRES_BAD) && mkdir -p $(CLOCK_WIRES_BAD)
	awk -v pitch=$(CLOCK_WIRES_PITCH) -v record=$(CLOCK_WIRES_BAD)/moved_net.txt ' \
	    /^NETS / { nets = 1 } \
	    /^END NETS/ { nets = 0 } \
	    nets && $$1 == "-" { net = $$2; clock = 0 } \
	    nets && / USE CLOCK/ { clock = 1 } \
	    nets && clock && !moved && $$1 == "NEW" && $$2 == "Metal2" && NF == 10 && $$3 == "(" && $$8 == "*" { \
	        before = $$0; $$4 += pitch; moved = 1; \
	        print net > record; print "line " NR ": " before > record; print "moved: " $$0 > record } \
	    { print }' $(CLOCK_WIRES_DEF) > $(CLOCK_WIRES_BAD)/moved.def
	@test -s $(CLOCK_WIRES_BAD)/moved_net.txt || { echo "clock-wires-bad: no clock wire to move"; exit 1; }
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
