# ==========================================================================
# trace.mk : port-trace comparisons of RTL, ECO RTL and netlists
# ==========================================================================

TRACE_BUILD     ?= build/trace
TRACE_ECO_BUILD ?= build/trace_eco

# NETLIST names the synthesized netlist in the Makefile, so only a value
# given on the command line replaces the routed view here.
TRACE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/xde/views/xde.v)

.PHONY: trace-rtl trace-eco-rtl trace-netlist trace-alarm

# --------------------------------------------------------------------------
# Workload against the reference trace
# --------------------------------------------------------------------------

trace-rtl:
	python3 scripts/port_trace.py compare --source rtl --build $(TRACE_BUILD)/rtl

trace-eco-rtl:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl ECO_BUILD=$(TRACE_ECO_BUILD)
	python3 scripts/port_trace.py compare --source eco --eco-src $(TRACE_ECO_BUILD)/src \
	    --build $(TRACE_BUILD)/eco

trace-netlist:
	python3 scripts/port_trace.py compare --source netlist --netlist $(TRACE_NETLIST) \
	    --build $(TRACE_BUILD)/netlist

# --------------------------------------------------------------------------
# Alarm run, base against ECO revision
# --------------------------------------------------------------------------

trace-alarm:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl ECO_BUILD=$(TRACE_ECO_BUILD)
	python3 scripts/port_trace.py alarm --eco-src $(TRACE_ECO_BUILD)/src --build $(TRACE_BUILD)/alarm
