# ==========================================================================
# trace.mk : port-trace comparisons of RTL, ECO RTL and netlists
# ==========================================================================

TRACE_BUILD     ?= build/trace
TRACE_ECO_BUILD ?= build/trace_eco
TRACE_PERIOD_NS ?= 7.5

# The netlist alarm runs need ring edges clear of the core edges. At 7.5 ns
# the bench's 20 ns ring clock keeps them apart; the 150 MHz grade's bench
# runs the core at 6.668 ns (1 ps steps), against which a 20 ns ring drifts
# onto core edges, so it takes three of its core periods (20.004 ns).
TRACE_RING_NS   ?= 20.0

# A netlist is named by a variable of its own, because NETLIST on the
# command line would also rename the synthesis output of the Makefile.
TRACE_NETLIST     ?= build/xde/views/xde.v
TRACE_ECO_NETLIST ?= build/eco/views/xde.v

.PHONY: trace-rtl trace-eco-rtl trace-netlist trace-alarm trace-alarm-bad trace-alarm-netlist \
        trace-alarm-netlist-bad

# --------------------------------------------------------------------------
# Workload against the reference trace
# --------------------------------------------------------------------------

# The three-way derivative runs the RTL, and the ECO RTL of its alarm
# revision, with its way count defined.
TRACE_DEFINES ?=

trace-rtl:
	python3 scripts/port_trace.py compare --source rtl --build $(TRACE_BUILD)/rtl --period-ns $(TRACE_PERIOD_NS) \
	    $(addprefix --define ,$(TRACE_DEFINES))

trace-eco-rtl:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl ECO_BUILD=$(TRACE_ECO_BUILD) ECO_DEFINES="$(TRACE_DEFINES)"
	python3 scripts/port_trace.py compare --source eco --eco-src $(TRACE_ECO_BUILD)/src \
	    --build $(TRACE_BUILD)/eco --period-ns $(TRACE_PERIOD_NS)

trace-netlist:
	python3 scripts/port_trace.py compare --source netlist --netlist $(TRACE_NETLIST) \
	    --build $(TRACE_BUILD)/netlist --period-ns $(TRACE_PERIOD_NS)

# --------------------------------------------------------------------------
# Alarm run, base against ECO revision
# --------------------------------------------------------------------------

trace-alarm:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl ECO_BUILD=$(TRACE_ECO_BUILD) ECO_DEFINES="$(TRACE_DEFINES)"
	python3 scripts/port_trace.py alarm --eco-src $(TRACE_ECO_BUILD)/src --build $(TRACE_BUILD)/alarm \
	    --period-ns $(TRACE_PERIOD_NS)

# The ECO trace of trace-alarm with one flash command added after an abort,
# which the comparison must reject
trace-alarm-bad: trace-alarm
	python3 scripts/port_trace.py bad-trace --kind command --log $(TRACE_BUILD)/alarm/eco_alarm.log \
	    --output $(TRACE_BUILD)/alarm_bad/eco_alarm.log
	@python3 scripts/port_trace.py alarm --eco-src $(TRACE_ECO_BUILD)/src \
	    --eco-log $(TRACE_BUILD)/alarm_bad/eco_alarm.log --build $(TRACE_BUILD)/alarm_bad \
	    --period-ns $(TRACE_PERIOD_NS) > $(TRACE_BUILD)/alarm_bad/result.txt 2>&1; status=$$?; \
	cat $(TRACE_BUILD)/alarm_bad/result.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^port_trace: alarm: FAIL, 1 of " $(TRACE_BUILD)/alarm_bad/result.txt \
	        || ! grep -q "flash_cmd_addr .*UNEXPLAINED" $(TRACE_BUILD)/alarm_bad/result.txt; then \
	    echo "trace-alarm-bad: the added flash command was not the one difference rejected"; exit 1; \
	fi
	@echo "trace-alarm-bad: added flash command caught"

# --------------------------------------------------------------------------
# Alarm run of the ECO revision, RTL against netlist
# --------------------------------------------------------------------------

# Both benches run at the 20 ns ring clock, the ECO revision's own and the
# base bench, and each comparison runs even after the other fails.
trace-alarm-netlist:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl ECO_BUILD=$(TRACE_ECO_BUILD) ECO_DEFINES="$(TRACE_DEFINES)"
	@status=0; \
	for bench in eco base; do \
	    python3 scripts/port_trace.py alarm-netlist --bench $$bench --eco-src $(TRACE_ECO_BUILD)/src \
	        --netlist $(TRACE_ECO_NETLIST) --build $(TRACE_BUILD)/alarm_netlist \
	        --period-ns $(TRACE_PERIOD_NS) --ring-ns $(TRACE_RING_NS) || status=1; \
	done; \
	exit $$status

# The netlist trace of the ECO bench with one changed cycle, which the
# comparison must reject
trace-alarm-netlist-bad: trace-alarm-netlist
	python3 scripts/port_trace.py bad-trace --kind cycle --log $(TRACE_BUILD)/alarm_netlist/netlist_eco_bench.log \
	    --bench-top $(TRACE_ECO_BUILD)/src/tb/xde_tb.sv --output $(TRACE_BUILD)/alarm_netlist_bad/netlist_eco_bench.log
	@python3 scripts/port_trace.py alarm-netlist --bench eco --eco-src $(TRACE_ECO_BUILD)/src \
	    --netlist-log $(TRACE_BUILD)/alarm_netlist_bad/netlist_eco_bench.log --build $(TRACE_BUILD)/alarm_netlist_bad \
	    --period-ns $(TRACE_PERIOD_NS) --ring-ns $(TRACE_RING_NS) > $(TRACE_BUILD)/alarm_netlist_bad/result.txt 2>&1; \
	    status=$$?; \
	cat $(TRACE_BUILD)/alarm_netlist_bad/result.txt; \
	if [ $$status -ne 1 ] || ! grep -q ": FAIL, 1 differing cycle, " $(TRACE_BUILD)/alarm_netlist_bad/result.txt; then \
	    echo "trace-alarm-netlist-bad: the changed cycle was not the one difference found"; exit 1; \
	fi
	@echo "trace-alarm-netlist-bad: changed cycle caught"
