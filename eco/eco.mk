# ==========================================================================
# eco.mk : alarm ECO sources, testbench and synthesis
# ==========================================================================

ifndef ECO_MK_READ
ECO_MK_READ := 1

SHELL   := /bin/bash
THREADS ?= 4

# The ECO of a level is built from that level's routed database: xde_eco
# from the 133.3 MHz base (LEVEL=xde, the default, in build/eco) and
# xde_150_eco from the 150 MHz grade (LEVEL=xde_150, in build/xde_150_eco).
# The same patches and edits serve both; only the grade's ECO has a timing
# repair step of its own.
ECO_BASE_LEVEL := $(or $(LEVEL),xde)
ECO_LEVEL      := $(if $(filter xde,$(ECO_BASE_LEVEL)),xde_eco,$(ECO_BASE_LEVEL)_eco)
ECO_BUILD      := $(if $(filter xde,$(ECO_BASE_LEVEL)),build/eco,build/$(ECO_LEVEL))
BASE_BUILD     := build/$(ECO_BASE_LEVEL)

# The derivative's ECO is metal-only: its gates are the spare cells of the
# routed derivative, and its sources carry the derivative's defines.
ECO_SPARES  := $(filter xde_3w,$(ECO_BASE_LEVEL))
ECO_DEFINES := $(RTL_DEFINES_$(ECO_BASE_LEVEL))
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/alarm_rtl.patch eco/alarm_tb.patch
ECO_APPLIED := $(ECO_SRC)/applied
ECO_LIST    := $(ECO_SRC)/files.f
ECO_DESIGN  := designs/$(ECO_LEVEL).json

# The bench runs at the core period of the level's design description.
ECO_PERIOD_NS := $(shell python3 -c 'import json, sys; \
    print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"][0])' \
    $(ECO_DESIGN) 2>/dev/null)

include tools/eco.mk

.PHONY: eco-rtl eco-bench eco-synth eco-layout eco-equivalence eco-views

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
	{ for define in $(ECO_DEFINES); do echo "+define+$$define"; done; \
	  sed 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f; } > $(ECO_LIST)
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
	    case $$file in +define+*) continue ;; esac; \
	    test -f $$file || { echo "eco-bench: missing $$file"; exit 1; }; \
	done < $@.tmp
	mv $@.tmp $@

# The runs and their arguments are those of the design description, so the
# bench here and the sign-off bench run the same list.
eco-bench: $(ECO_BENCH_LIST)
	@test -f $(ECO_DESIGN) || { echo "eco-bench: missing $(ECO_DESIGN)"; exit 1; }
	@test -n "$(ECO_PERIOD_NS)" || { echo "eco-bench: no core_clk period in $(ECO_DESIGN)"; exit 1; }
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(ECO_DESIGN) > $(ECO_BENCH_DIR)/runs.txt
	@test -s $(ECO_BENCH_DIR)/runs.txt || { echo "eco-bench: no runs in $(ECO_DESIGN)"; exit 1; }
	@failed=0; \
	while read -r arguments; do \
	    name=$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-'); \
	    log=$(ECO_BENCH_DIR)/$$name.log; \
	    timeout 300 $(ECO_SIM_CMD) -f $(ECO_BENCH_LIST) $$arguments +period_ns=$(ECO_PERIOD_NS) > $$log 2>&1; \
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
BASE_CELLS    := $(BASE_BUILD)/synth/xde_cells.rpt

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

BASE_RESULTS      := $(BASE_BUILD)/orfs/results/ihp-sg13g2/xde/base
BASE_OBJECTS      := $(BASE_BUILD)/orfs/objects/ihp-sg13g2/xde/base
ECO_LAYOUT_DIR    := $(ECO_BUILD)/layout
ECO_FINAL_DIR     := $(ECO_BUILD)/final
ECO_BASE_ODB      := $(ECO_LAYOUT_DIR)/base.odb
ECO_BASE_NETLIST  := $(ECO_LAYOUT_DIR)/base.v
ECO_BASE_CHAINS   := $(ECO_LAYOUT_DIR)/base_scan_chains.txt
ECO_EDITS         := eco/alarm_edits.tcl
ECO_LAYOUT_LOG    := $(ECO_LAYOUT_DIR)/layout.log
ECO_ODB           := $(ECO_FINAL_DIR)/xde_eco.odb
ECO_DEF           := $(ECO_FINAL_DIR)/xde_eco_final.def
ECO_GDS           := $(ECO_FINAL_DIR)/xde_eco.gds
ECO_CHAINS        := $(ECO_BUILD)/scan_chains.txt
ECO_PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM          := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO_SRAMS         := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
ECO_FILL_CELLS    := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

ECO_MAX_CELLS := 200

# The edit step of both two-way ECOs writes to a folder of its own, and a
# repair step of the ECO's own cells (eco/grade_repair.tcl) takes it on to
# the final database. The edits are size 1 as written, and the repair
# sizes and buffers them to the transition limit.
ECO_GRADE_REPAIR := $(if $(ECO_SPARES),,eco/grade_repair.tcl)
ECO_EDIT_DIR     := $(if $(ECO_GRADE_REPAIR),$(ECO_BUILD)/edit,$(ECO_FINAL_DIR))
ECO_EDIT_ODB     := $(ECO_EDIT_DIR)/xde_eco.odb
ECO_EDIT_DEF     := $(ECO_EDIT_DIR)/xde_eco_final.def
ECO_REPAIR_DIR   := $(ECO_BUILD)/repair
ECO_REPAIR_LOG   := $(ECO_REPAIR_DIR)/repair.log
ECO_COST_DIR     := $(ECO_BUILD)/cost

ifeq ($(ECO_SPARES),)
eco-layout: $(ECO_GDS) $(ECO_DEF) $(ECO_CHAINS)
	@grep -E "^ECO " $(ECO_LAYOUT_LOG) $(if $(ECO_GRADE_REPAIR),$(ECO_REPAIR_LOG))
	@added=$$(sed -n 's/^ECO cells: \([0-9]*\) added.*/\1/p' $(ECO_LAYOUT_LOG)); \
	    test -n "$$added" || { echo "eco-layout: no cell count in $(ECO_LAYOUT_LOG)"; exit 1; }; \
	    $(if $(ECO_GRADE_REPAIR),repair=$$(sed -n 's/^ECO repair cells: \([0-9]*\) added.*/\1/p' $(ECO_REPAIR_LOG)); \
	    test -n "$$repair" || { echo "eco-layout: no cell count in $(ECO_REPAIR_LOG)"; exit 1; }; \
	    added=$$((added + repair));) \
	    test $$added -le $(ECO_MAX_CELLS) || { echo "eco-layout: $$added cells added, over $(ECO_MAX_CELLS)"; exit 1; }
else
# The derivative's ECO must leave every cell as in the base and route its
# changed nets cleanly around held wiring.
eco-layout: $(ECO_GDS) $(ECO_DEF) $(ECO_CHAINS)
	@grep -E "^ECO " $(ECO_LAYOUT_LOG) $(ECO_ROUTE_DIR)/held_route.log $(ECO_FINAL_LOG)
	@grep -q "^ECO base layers: .* each master and place as in the base" $(ECO_LAYOUT_LOG) \
	    || { echo "eco-layout: no base-layer record in $(ECO_LAYOUT_LOG)"; exit 1; }
endif

# The base is copied once, so that later base runs do not change the ECO.
$(ECO_BASE_ODB):
	@test -f $(BASE_RESULTS)/6_final.odb || { echo "eco-layout: no routed base in $(BASE_RESULTS)"; exit 1; }
	mkdir -p $(ECO_LAYOUT_DIR)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_BASE_ODB)
	cp $(BASE_RESULTS)/6_final.v $(ECO_BASE_NETLIST)
	cp $(BASE_BUILD)/scan_chains.txt $(ECO_BASE_CHAINS)
	cp $(BASE_OBJECTS)/klayout_tech.lef $(ECO_LAYOUT_DIR)/klayout_tech.lef

# The grade's ECO keeps its scan chains within one flop of each other, so
# the edits read its chain list (ECO_SCAN_CHAINS); the 133.3 MHz ECO keeps
# the scan position that it was released with.
ECO_SCAN_CHAINS := $(if $(filter xde,$(ECO_BASE_LEVEL)),,$(ECO_BASE_CHAINS))

ifeq ($(ECO_SPARES),)
$(ECO_EDIT_DEF): $(ECO_BASE_ODB) $(ECO_EDITS) eco/alarm_layout.tcl eco/held_clocks.tcl flow/fastroute.tcl
	mkdir -p $(ECO_EDIT_DIR)
	env BASE_ODB=$(ECO_BASE_ODB) EDITS=$(ECO_EDITS) FASTROUTE_TCL=flow/fastroute.tcl ECO_SCAN_CHAINS=$(ECO_SCAN_CHAINS) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="$(ECO_FILL_CELLS)" \
	    ECO_REPORTS=$(ECO_LAYOUT_DIR) ECO_ODB=$(ECO_EDIT_ODB) ECO_DEF=$(ECO_EDIT_DEF) \
	    $(ECO_LAYOUT_CMD) eco/alarm_layout.tcl > $(ECO_LAYOUT_LOG) 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_LOG); echo "eco-layout: layout script failed"; exit 1; }
	@grep "Number of violations" $(ECO_LAYOUT_LOG) | tail -1 | grep -qE "= 0\.?$$" \
	    || { rm -f $(ECO_EDIT_DEF); echo "eco-layout: detailed route left violations, see $(ECO_LAYOUT_DIR)/drc.rpt"; exit 1; }
	@grep -q "Found 0 net violations" $(ECO_LAYOUT_LOG) && grep -q "Found 0 pin violations" $(ECO_LAYOUT_LOG) \
	    || { rm -f $(ECO_EDIT_DEF); echo "eco-layout: antenna violations, see $(ECO_LAYOUT_DIR)/antenna.rpt"; exit 1; }

ifneq ($(ECO_GRADE_REPAIR),)
# Timing repair of the grade's ECO on the routed ECO database, within the
# ECO's cell counts; the clock tree, pins and the other base cells stay.
$(ECO_DEF): $(ECO_EDIT_DEF) $(ECO_COST_DIR)/edit_slow.spef $(ECO_COST_DIR)/edit_fast.spef $(ECO_GRADE_REPAIR) eco/held_clocks.tcl \
            flow/fastroute.tcl constraints/xde_func.sdc $(wildcard constraints/*.tcl)
	mkdir -p $(ECO_FINAL_DIR) $(ECO_REPAIR_DIR)
	env EDIT_ODB=$(ECO_EDIT_ODB) FASTROUTE_TCL=flow/fastroute.tcl FUNC_SDC=constraints/xde_func.sdc \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(ECO_PLATFORM) \
	    SLOW_SPEF=$(ECO_COST_DIR)/edit_slow.spef FAST_SPEF=$(ECO_COST_DIR)/edit_fast.spef \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="$(ECO_FILL_CELLS)" \
	    ECO_REPORTS=$(ECO_REPAIR_DIR) ECO_ODB=$(ECO_ODB) ECO_DEF=$(ECO_DEF) \
	    $(ECO_LAYOUT_CMD) $(ECO_GRADE_REPAIR) > $(ECO_REPAIR_LOG) 2>&1 \
	    || { tail -20 $(ECO_REPAIR_LOG); echo "eco-layout: repair script failed"; exit 1; }
	@grep "Number of violations" $(ECO_REPAIR_LOG) | tail -1 | grep -qE "= 0\.?$$" \
	    || { rm -f $(ECO_DEF); echo "eco-layout: detailed route left violations, see $(ECO_REPAIR_DIR)/drc.rpt"; exit 1; }
	@grep -q "Found 0 net violations" $(ECO_REPAIR_LOG) && grep -q "Found 0 pin violations" $(ECO_REPAIR_LOG) \
	    || { rm -f $(ECO_DEF); echo "eco-layout: antenna violations, see $(ECO_REPAIR_DIR)/antenna.rpt"; exit 1; }
endif

$(ECO_CHAINS): $(ECO_DEF) eco/alarm_chains.py
	python3 eco/alarm_chains.py $(ECO_BASE_CHAINS) $(ECO_LAYOUT_LOG) $@
else

# --------------------------------------------------------------------------
# Metal-only ECO of the derivative
# --------------------------------------------------------------------------

# The edits are rebuilt from the base's spare cells and the changed nets
# lose their wires (eco/spare_layout.tcl). A scratch session routes them
# with every other net held as special wiring (eco/held_route.tcl), and
# their routes are spliced into the patched DEF (eco/splice_routes.py).
ECO_PATCHED_DEF  := $(ECO_LAYOUT_DIR)/patched.def
ECO_CHANGED_NETS := $(ECO_LAYOUT_DIR)/changed_nets.txt
ECO_RELEASED_NETS := $(ECO_LAYOUT_DIR)/released_nets.txt
ECO_SPARE_USES   := $(ECO_LAYOUT_DIR)/spares.txt
ECO_ROUTE_DIR    := $(ECO_LAYOUT_DIR)/route
ECO_ROUTED_DEF   := $(ECO_ROUTE_DIR)/routed.def
ECO_FINAL_LOG    := $(ECO_FINAL_DIR)/final.log
ECO_LEFS         := $(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
                    $(foreach sram,$(ECO_SRAMS),$(ECO_SRAM)/lef/$(sram).lef)

# A base net that runs over a taken spare's open pin is released and routed
# again with the changed nets (ECO_RELEASED_NETS). A spare output that other
# wiring still shuts in has no access point. Such spares go on the list of
# ECO_SPARE_EXCLUDE, and the edits are mapped and routed again without them,
# at most four times.
ECO_SPARE_EXCLUDE := $(ECO_LAYOUT_DIR)/spares_shut_in.txt

$(ECO_ROUTED_DEF) $(ECO_PATCHED_DEF) &: $(ECO_BASE_ODB) $(ECO_EDITS) eco/spare_map.tcl eco/spare_layout.tcl \
                                      eco/held_route.tcl flow/fastroute.tcl
	mkdir -p $(ECO_ROUTE_DIR)
	: > $(ECO_SPARE_EXCLUDE)
	@for attempt in 1 2 3 4; do \
	    env BASE_ODB=$(ECO_BASE_ODB) EDITS=$(ECO_EDITS) SPARE_MAP=eco/spare_map.tcl \
	        SPARE_EXCLUDE=$(ECO_SPARE_EXCLUDE) CHANGED_NETS=$(ECO_CHANGED_NETS) SPARE_USES=$(ECO_SPARE_USES) \
	        RELEASED_NETS=$(ECO_RELEASED_NETS) \
	        ECO_EDIT_ODB=$(ECO_LAYOUT_DIR)/edit.odb PATCHED_DEF=$(ECO_PATCHED_DEF) \
	        $(ECO_LAYOUT_CMD) eco/spare_layout.tcl > $(ECO_LAYOUT_LOG) 2>&1 \
	        || { tail -20 $(ECO_LAYOUT_LOG); rm -f $(ECO_PATCHED_DEF); echo "eco-layout: edit script failed"; exit 1; }; \
	    env LEFS="$(ECO_LEFS)" PATCHED_DEF=$(ECO_PATCHED_DEF) CHANGED_NETS=$(ECO_CHANGED_NETS) \
	        ROUTED_DEF=$(ECO_ROUTED_DEF) REPORTS=$(ECO_ROUTE_DIR) FASTROUTE_TCL=flow/fastroute.tcl \
	        MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	        $(ECO_LAYOUT_CMD) eco/held_route.tcl > $(ECO_ROUTE_DIR)/held_route.log 2>&1 && break; \
	    rm -f $(ECO_ROUTED_DEF); \
	    shut=$$(sed -n 's/.*No access point for \(spare_[^/ ]*\)\/.*/\1/p' $(ECO_ROUTE_DIR)/held_route.log | sort -u); \
	    if [ -z "$$shut" ]; then tail -20 $(ECO_ROUTE_DIR)/held_route.log; echo "eco-layout: held route failed"; exit 1; fi; \
	    echo "eco-layout: attempt $$attempt, spares shut in:" $$shut; \
	    echo "$$shut" >> $(ECO_SPARE_EXCLUDE); \
	done
	@test -f $(ECO_ROUTED_DEF) || { echo "eco-layout: no clean held route in four attempts"; exit 1; }
	@for count in "route violations on changed nets" "rule check violations" "antenna violations" \
	              "unrouted changed nets"; do \
	    grep -q "^ECO $$count: 0$$" $(ECO_ROUTE_DIR)/held_route.log \
	        || { rm -f $(ECO_ROUTED_DEF); echo "eco-layout: no clean '$$count' in $(ECO_ROUTE_DIR)/held_route.log"; exit 1; }; \
	done

# The final database is read back from the spliced DEF, and the router's
# antenna check runs on it once more.
$(ECO_DEF) $(ECO_ODB) &: $(ECO_ROUTED_DEF) eco/splice_routes.py eco/spare_final.tcl
	mkdir -p $(ECO_FINAL_DIR)
	env LEFS="$(ECO_LEFS)" PATCHED_DEF=$(ECO_PATCHED_DEF) ROUTED_DEF=$(ECO_ROUTED_DEF) \
	    CHANGED_NETS=$(ECO_CHANGED_NETS) FINAL_DEF=$(ECO_DEF).tmp \
	    python3 eco/splice_routes.py > $(ECO_ROUTE_DIR)/splice.log 2>&1 \
	    || { cat $(ECO_ROUTE_DIR)/splice.log; rm -f $(ECO_DEF).tmp; echo "eco-layout: splice failed"; exit 1; }
	env LEFS="$(ECO_LEFS)" DEF=$(ECO_DEF).tmp ODB=$(ECO_ODB) REPORTS=$(ECO_FINAL_DIR) \
	    $(ECO_LAYOUT_CMD) eco/spare_final.tcl > $(ECO_FINAL_LOG) 2>&1 \
	    || { tail -20 $(ECO_FINAL_LOG); rm -f $(ECO_DEF).tmp; echo "eco-layout: final check failed"; exit 1; }
	mv $(ECO_DEF).tmp $(ECO_DEF)

# The spare flops are in the base's chains already.
$(ECO_CHAINS): $(ECO_DEF)
	sed '1s/$$/, unchanged by the metal-only alarm ECO/' $(ECO_BASE_CHAINS) > $@
endif

# --------------------------------------------------------------------------
# Hand-off views of the ECO revision
# --------------------------------------------------------------------------

# The same views as the base, from the ECO database, under the same names
# in a folder of their own. Each corner's timing view and report is made in
# a session of its own.
ECO_VIEWS := $(ECO_BUILD)/views

# The equivalence proof reads a copy of the netlist view without the scan
# outputs.
ECO_VIEW_NOSCAN := $(ECO_VIEWS)/xde_noscan.v

eco-views: $(foreach corner,slow typ fast,$(ECO_VIEWS)/xde_$(corner).lib $(ECO_VIEWS)/xde_$(corner).spef) \
           $(foreach mode,func shift,$(foreach corner,slow typ fast,$(ECO_VIEWS)/xde_$(mode)_$(corner).sdc)) \
           $(ECO_VIEWS)/xde.v $(ECO_VIEW_NOSCAN) $(ECO_VIEWS)/xde.lef
	@for corner in slow typ fast; do head -2 $(ECO_VIEWS)/timing_$$corner.rpt; done

# The netlist view leaves out physical-only cells, as the base's does.
$(ECO_VIEWS)/xde.v $(ECO_VIEW_NOSCAN) &: $(ECO_DEF) flow/write_views.tcl
	mkdir -p $(ECO_VIEWS)
	env ODB=$(ECO_ODB) NETLIST=$(ECO_VIEWS)/xde.v NETLIST_NOSCAN=$(ECO_VIEW_NOSCAN) \
	    $(ECO_LAYOUT_CMD) flow/write_views.tcl > $(ECO_VIEWS)/netlist.log 2>&1 \
	    || (tail -20 $(ECO_VIEWS)/netlist.log; exit 1)

$(ECO_VIEWS)/xde_typ.spef: $(ECO_DEF) flow/write_spef.tcl
	$(call extract_spef,$(ECO_DEF),$@)

$(ECO_VIEWS)/xde_slow.spef $(ECO_VIEWS)/xde_fast.spef: $(ECO_VIEWS)/xde_%.spef: $(ECO_VIEWS)/xde_typ.spef
	$(call corner_spef,$<,$@,$*)

$(ECO_VIEWS)/xde.lef: $(ECO_DEF) flow/write_abstract.tcl
	mkdir -p $(ECO_VIEWS)
	env ODB=$(ECO_ODB) LEF=$@ LIBS="$(TYP_LIBS)" \
	    $(ECO_LAYOUT_CMD) flow/write_abstract.tcl > $(ECO_VIEWS)/lef.log 2>&1 || (tail -20 $(ECO_VIEWS)/lef.log; exit 1)
	@if grep -q "TopMetal2" $@; then echo "$@ has TopMetal2 shapes"; exit 1; fi

$(ECO_VIEWS)/xde_func_%.sdc: constraints/xde_func.sdc $(ECO_VIEWS)/xde_%.spef flow/write_abstract.tcl
	$(call mode_sdc,$(ECO_ODB),func,$*,$@,$(ECO_LAYOUT_CMD))

$(ECO_VIEWS)/xde_shift_%.sdc: constraints/xde_shift.sdc $(ECO_VIEWS)/xde_%.spef flow/write_abstract.tcl
	$(call mode_sdc,$(ECO_ODB),shift,$*,$@,$(ECO_LAYOUT_CMD))

$(ECO_VIEWS)/xde_views.sdc: $(ECO_VIEWS)/xde_func_typ.sdc
	grep -v "^set_driving_cell" $< > $@

# Each corner in both modes, on the ECO extraction
$(ECO_VIEWS)/xde_%.lib: $(ECO_VIEWS)/xde_%.spef $(ECO_VIEWS)/xde_views.sdc $(ECO_VIEWS)/xde_func_%.sdc \
                        $(ECO_VIEWS)/xde_shift_%.sdc \
                        flow/write_timing_view.tcl flow/report_stage.tcl
	env ODB=$(ECO_ODB) SDC=$(ECO_VIEWS)/xde_views.sdc SPEF=$< CORNER=$* LIBS="$(LIBS_$*)" \
	    LIBERTY=$@ $(ECO_LAYOUT_CMD) flow/write_timing_view.tcl > $(ECO_VIEWS)/lib_$*.log 2>&1 \
	    || (tail -20 $(ECO_VIEWS)/lib_$*.log; exit 1)
	$(call stage_report,$(ECO_ODB),$(ECO_VIEWS)/xde_func_$*.sdc,spef,$(ECO_VIEWS)/timing_$*.rpt,$*,$<)
	$(call stage_report,$(ECO_ODB),$(ECO_VIEWS)/xde_shift_$*.sdc,spef,$(ECO_VIEWS)/timing_shift_$*.rpt,$*,$<)

# The stream reads its LEFs relative to the DEF, so the technology file is
# made for the folder of the ECO DEF. The SRAM layouts are merged as in the
# base, and the pins then get their drawn metal.
ECO_LYT := $(ECO_FINAL_DIR)/klayout.lyt
ECO_GDS_ALLOW_EMPTY := $(shell sed -n 's/^export GDS_ALLOW_EMPTY *?*= *//p' $(ECO_PLATFORM)/config.mk)

$(ECO_LYT): $(ECO_BASE_ODB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/sg13g2.lyt --output $@ \
	    --lef-files $(abspath $(ECO_LAYOUT_DIR))/klayout_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach sram,$(ECO_SRAMS),$(ECO_SRAM)/lef/$(sram).lef) \
	    --reference-dir $(abspath $(ECO_FINAL_DIR)) --map-files $(wildcard $(ECO_PLATFORM)/*map)

$(ECO_GDS): $(ECO_DEF) $(ECO_LYT) flow/gds_pins.py
	env GDS_ALLOW_EMPTY='$(ECO_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=xde -rd in_def=$(ECO_DEF) \
	    -rd in_files="$(ECO_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(ECO_SRAMS),$(ECO_SRAM)/gds/$(sram).gds)" \
	    -rd seal_file="" -rd out_file=$(ECO_FINAL_DIR)/xde_eco_merged.gds -rd tech_file=$(ECO_LYT) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL_DIR)/merge.log 2>&1 \
	    || { tail -20 $(ECO_FINAL_DIR)/merge.log; exit 1; }
	@if grep -qE "ERROR|[Ww]arning.*(via|VIA|not found)" $(ECO_FINAL_DIR)/merge.log; then \
	    grep -E "ERROR|[Ww]arning" $(ECO_FINAL_DIR)/merge.log | head; echo "eco-layout: the stream lost cells or vias"; exit 1; fi
	klayout -b -r flow/gds_pins.py -rd input=$(ECO_FINAL_DIR)/xde_eco_merged.gds -rd output=$@ \
	    > $(ECO_FINAL_DIR)/gds_pins.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds_pins.log; exit 1; }
	tail -3 $(ECO_FINAL_DIR)/gds_pins.log

endif

# --------------------------------------------------------------------------
# Cost of the ECO by endpoint
# --------------------------------------------------------------------------

# The ECO's endpoints timed on the base and on the ECO layout as edited,
# setup at the slow corner and hold at the fast one, in both modes, and
# the functional setup groups of the edited layout. The base is timed on
# its own hand-off extraction.
ECO_COST_CASES := func_slow_max shift_slow_max func_fast_min shift_fast_min
ECO_COST_SPEF  := $(ECO_COST_DIR)/edit_typ.spef

.PHONY: eco-cost
eco-cost: $(ECO_COST_DIR)/cost.rpt
	@cat $<

$(ECO_COST_SPEF): $(ECO_EDIT_DEF) flow/write_spef.tcl
	$(call extract_spef,$(ECO_EDIT_DEF),$@)

$(ECO_COST_DIR)/edit_slow.spef $(ECO_COST_DIR)/edit_fast.spef: $(ECO_COST_DIR)/edit_%.spef: $(ECO_COST_SPEF)
	$(call corner_spef,$<,$@,$*)

# $(1) layout (base or edit), $(2) database, $(3) mode, $(4) corner, $(5) delay, $(6) SPEF
define eco_cost_run
	env ODB=$(2) SDC=constraints/xde_$(3).sdc LIBS="$(LIBS_$(4))" SPEF=$(6) DELAY=$(5) \
	    ENDPOINTS=$(if $(filter edit,$(1)),,$(ECO_COST_DIR)/endpoints.txt) ENDPOINTS_OUT=$(ECO_COST_DIR)/endpoints.txt \
	    REPORT=$(ECO_COST_DIR)/$(1)_$(3)_$(4)_$(5).rpt PATHS=$(ECO_COST_DIR)/$(1)_$(3)_$(4)_$(5)_paths.txt \
	    PLATFORM_DIR=$(ECO_PLATFORM) SPARE_USES=$(if $(ECO_SPARES),$(ECO_SPARE_USES)) $(ECO_LAYOUT_CMD) flow/eco_cost.tcl \
	    > $(ECO_COST_DIR)/$(1)_$(3)_$(4)_$(5).log 2>&1 || { tail -20 $(ECO_COST_DIR)/$(1)_$(3)_$(4)_$(5).log; exit 1; }

endef

$(ECO_COST_DIR)/cost.rpt: GROUP_DIR := $(ECO_COST_DIR)/groups
$(ECO_COST_DIR)/cost.rpt: $(ECO_COST_DIR)/edit_slow.spef $(ECO_COST_DIR)/edit_fast.spef flow/eco_cost.tcl \
                          flow/eco_cost.py flow/report_groups.tcl flow/path_groups.py
	$(foreach case,$(ECO_COST_CASES),$(call eco_cost_run,edit,$(ECO_EDIT_ODB),$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))),$(word 3,$(subst _, ,$(case))),$(ECO_COST_DIR)/edit_$(word 2,$(subst _, ,$(case))).spef))
	$(foreach case,$(ECO_COST_CASES),$(call eco_cost_run,base,$(ECO_BASE_ODB),$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))),$(word 3,$(subst _, ,$(case))),$(BASE_BUILD)/views/xde_$(word 2,$(subst _, ,$(case))).spef))
	$(call group_report,$(ECO_EDIT_ODB),spef,propagated,final,$(ECO_COST_DIR)/edit_slow.spef)
	python3 flow/eco_cost.py --dir $(ECO_COST_DIR) --cases $(ECO_COST_CASES) > $@.tmp
	sed -n '1,/^$$/p' $(ECO_COST_DIR)/groups/final.rpt >> $@.tmp
	mv $@.tmp $@

# The same endpoints on the final ECO layout, after the repair step
.PHONY: eco-cost-final
eco-cost-final: $(ECO_COST_DIR)/cost_final.rpt
	@cat $<

$(ECO_COST_DIR)/cost_final.rpt: GROUP_DIR := $(ECO_COST_DIR)/groups
$(ECO_COST_DIR)/cost_final.rpt: $(ECO_COST_DIR)/cost.rpt $(ECO_VIEWS)/xde_slow.spef $(ECO_VIEWS)/xde_fast.spef
	$(foreach case,$(ECO_COST_CASES),$(call eco_cost_run,final,$(ECO_ODB),$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))),$(word 3,$(subst _, ,$(case))),$(ECO_VIEWS)/xde_$(word 2,$(subst _, ,$(case))).spef))
	$(call group_report,$(ECO_ODB),spef,propagated,repaired,$(ECO_VIEWS)/xde_slow.spef)
	python3 flow/eco_cost.py --dir $(ECO_COST_DIR) --cases $(ECO_COST_CASES) --after final > $@.tmp
	sed -n '1,/^$$/p' $(ECO_COST_DIR)/groups/repaired.rpt >> $@.tmp
	mv $@.tmp $@

# --------------------------------------------------------------------------
# Edge-fed supply drop
# --------------------------------------------------------------------------

# The ECO layout fed only at both ends of its TopMetal1 straps, as the
# base's ir-edges target does, by the sign-off's drop analysis alone.
ECO_IR_DIR := build/ir_edges_$(ECO_LEVEL)

.PHONY: eco-ir-edges
eco-ir-edges: $(ECO_DEF) flow/power_sources.py
	mkdir -p $(ECO_IR_DIR)
	python3 flow/power_sources.py --def $(ECO_DEF) --edges --out $(ECO_IR_DIR)/$(ECO_LEVEL)_power_edges.toml
	sed 's#"signoff/$(ECO_BASE_LEVEL)_power.toml"#"$(ECO_IR_DIR)/$(ECO_LEVEL)_power_edges.toml"#' \
	    signoff/$(ECO_LEVEL).toml > $(ECO_IR_DIR)/$(ECO_LEVEL)_edges.toml
	@grep -q "$(ECO_IR_DIR)/$(ECO_LEVEL)_power_edges.toml" $(ECO_IR_DIR)/$(ECO_LEVEL)_edges.toml \
	    || { echo "eco-ir-edges: no power include to replace in signoff/$(ECO_LEVEL).toml"; exit 1; }
	signoff run $(ECO_IR_DIR)/$(ECO_LEVEL)_edges.toml --only ir --out build/signoff/ir_edges_$(ECO_LEVEL)

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------

# The ECO layout with its own cells and nets highlighted
ECO_PICTURE := runs/$(ECO_LEVEL)_layout.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

# The derivative's ECO highlights the spares that it took and its changed
# nets.
ECO_HIGHLIGHT = $(if $(ECO_SPARES),$$(awk 'NR > 1 { print $$3 }' $(ECO_SPARE_USES)) $$(cat $(ECO_CHANGED_NETS)),\
                eco_* u_regs.alarm_sticky_q*)

$(ECO_PICTURE): $(ECO_DEF) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ HIGHLIGHT="$(ECO_HIGHLIGHT)" \
	    LEFS="$(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach sram,$(ECO_SRAMS),$(ECO_SRAM)/lef/$(sram).lef)" \
	    openroad -no_init -exit flow/picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_FINAL_DIR)/picture.log; exit 1; }

# --------------------------------------------------------------------------
# Transition of the changed nets
# --------------------------------------------------------------------------

# Each net that the metal-only ECO drives or loads, base drivers included,
# with its slew and load in the base and in the ECO, at every corner. A
# net that the ECO creates is listed as new on the base side.
ECO_SLEW_DIR := $(ECO_BUILD)/slew

.PHONY: eco-slew
eco-slew: $(ECO_VIEWS)/xde_slow.spef $(ECO_VIEWS)/xde_typ.spef $(ECO_VIEWS)/xde_fast.spef flow/report_slew.tcl
	@test -n "$(ECO_SPARES)" || { echo "eco-slew: run with LEVEL=xde_3w"; exit 1; }
	@test -s $(ECO_CHANGED_NETS) || { echo "eco-slew: no changed nets in $(ECO_CHANGED_NETS)"; exit 1; }
	@for corner in slow typ fast; do \
	    $(MAKE) --no-print-directory eco-slew-corner ECO_SLEW_CORNER=$$corner || exit 1; done

.PHONY: eco-slew-corner
eco-slew-corner: SLEW_ENV = NETS=$(ECO_CHANGED_NETS) NETS_NEW=skip
eco-slew-corner:
	$(call slew_report,$(BASE_RESULTS)/6_final.odb,$(BASE_BUILD)/views/xde_func_$(ECO_SLEW_CORNER).sdc,spef,$(ECO_SLEW_DIR)/base_$(ECO_SLEW_CORNER).rpt,$(ECO_SLEW_CORNER),$(BASE_BUILD)/views/xde_$(ECO_SLEW_CORNER).spef)
	$(call slew_report,$(ECO_ODB),$(ECO_VIEWS)/xde_func_$(ECO_SLEW_CORNER).sdc,spef,$(ECO_SLEW_DIR)/eco_$(ECO_SLEW_CORNER).rpt,$(ECO_SLEW_CORNER),$(ECO_VIEWS)/xde_$(ECO_SLEW_CORNER).spef)
