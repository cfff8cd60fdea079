# ==========================================================================
# Makefile : xde implementation flow
# ==========================================================================

SHELL   := /bin/bash
THREADS ?= 4

# Levels: xde, the 133.3 MHz base, xde_150, its 150 MHz speed grade on
# the same RTL, outline and pins, and xde_3w, the three-way derivative on
# an outline of its own. The core period is the one input of the
# constraints that differs; each level builds in a folder of its own, and
# its flow settings beyond config.mk stand in flow/LEVEL.mk.
LEVEL ?= xde
CORE_PERIOD_NS_xde     := 7.5
CORE_PERIOD_NS_xde_150 := 6.667
CORE_PERIOD_NS_xde_3w  := 7.5
CORE_PERIOD_NS := $(CORE_PERIOD_NS_$(LEVEL))
ifeq ($(CORE_PERIOD_NS),)
  $(error LEVEL=$(LEVEL) is not a level of this project (xde, xde_150, xde_3w))
endif
export CORE_PERIOD_NS
LEVEL_MK := $(wildcard flow/$(LEVEL).mk)
LEVEL_HOOKS_xde_150 := flow/pre_global_place_150.tcl flow/capture_regions.tcl
LEVEL_HOOKS_xde_3w  := flow/post_global_place_3w.tcl flow/spare_cells.tcl
LEVEL_HOOKS := $(LEVEL_HOOKS_$(LEVEL))

# Every level places its pins from the pin plan of the base's release
# layout, since pin placement follows the netlist it is given: with the
# transition limit in its constraints, the floorplan step's timing repair
# gave pin placement another netlist, and the base swapped
# flash_rd_data[11] and [12] (the synthesized netlist is unchanged). The
# derivative keeps the outline that it was released with, sized at 48% of
# its first netlist, maps that plan onto it, and holds the mapped plan to
# the pin order of the base's layout, which must have been built (CI gives
# its placed DEF). The clock gates of release 1.7 would have grown a
# derived die by 3 sites, over the die area bound.
PIN_PLAN_xde     := flow/xde_pins.txt
PIN_PLAN_xde_150 := flow/xde_pins.txt
PIN_PLAN_xde_3w  := flow/xde_pins.txt
PIN_PLAN := $(PIN_PLAN_$(LEVEL))
PIN_ORDER_REF ?= build/xde/final/xde_final.def
FLOORPLAN_ARGS_xde_3w = --utilization 0.48 --die 2461.92 1640.52 --column-gap 140 --map-pins \
                        --pin-order $(PIN_ORDER_REF)
FLOORPLAN_ARGS = $(FLOORPLAN_ARGS_$(LEVEL))

BUILD    := build/$(LEVEL)
STAMPS   := $(BUILD)/stamps
RUNS     := runs

RTL_LIST ?= rtl/files.f

# The derivative's way count is a define on the one RTL, so its sources
# are rtl/files.f behind that define.
RTL_DEFINES_xde_3w := XDE_TAG_WAYS=3
RTL_DEFINES        := $(RTL_DEFINES_$(LEVEL))
ifneq ($(RTL_DEFINES),)
  RTL_LIST := $(BUILD)/rtl_files.f
endif
FLOW_SDC ?= constraints/xde_flow.sdc
SDC_FILES = $(wildcard $(dir $(FLOW_SDC))*.sdc $(dir $(FLOW_SDC))*.tcl)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_TAG     := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_PLAIN   := RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LEFS    := $(SRAM_DIR)/lef/$(SRAM_TAG).lef $(SRAM_DIR)/lef/$(SRAM_PLAIN).lef
SLOW_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_LIBS    := $(SLOW_LIB) $(SRAM_DIR)/lib/$(SRAM_TAG)_slow_1p08V_125C.lib \
                $(SRAM_DIR)/lib/$(SRAM_PLAIN)_slow_1p08V_125C.lib
FAST_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(SRAM_DIR)/lib/$(SRAM_TAG)_fast_1p32V_m55C.lib \
                $(SRAM_DIR)/lib/$(SRAM_PLAIN)_fast_1p32V_m55C.lib
TYP_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(SRAM_DIR)/lib/$(SRAM_TAG)_typ_1p20V_25C.lib \
                $(SRAM_DIR)/lib/$(SRAM_PLAIN)_typ_1p20V_25C.lib
LIBS_slow    := $(SLOW_LIBS)
LIBS_fast    := $(FAST_LIBS)
LIBS_typ     := $(TYP_LIBS)

# Synthesis bars the same cells as the platform does for layout.
PLATFORM_DONT_USE := $(strip $(shell sed -n '/^export DONT_USE_CELLS/,/^$$/p' \
                       $(PLATFORM_DIR)/config.mk | grep -v DONT_USE | tr -d '\\'))
ifeq ($(PLATFORM_DONT_USE),)
  $(error no DONT_USE_CELLS found in $(PLATFORM_DIR)/config.mk)
endif

SYNTH_DIR   := $(BUILD)/synth
NETLIST     := $(SYNTH_DIR)/xde.v
CELL_REPORT := $(SYNTH_DIR)/xde_cells.rpt
FLOORPLAN   := $(BUILD)/floorplan
PLACE_DIR   := $(BUILD)/place
RESULTS     := $(BUILD)/orfs/results/ihp-sg13g2/xde/base
ORFS_LOGS   := $(BUILD)/orfs/logs/ihp-sg13g2/xde/base
ORFS_REPORTS := $(BUILD)/orfs/reports/ihp-sg13g2/xde/base

GP_DEF            := $(PLACE_DIR)/xde_gp.def
GP_NETLIST        := $(PLACE_DIR)/xde_gp.v
GP_NETLIST_NOSCAN := $(PLACE_DIR)/xde_gp_noscan.v
PLACED_DEF        := $(PLACE_DIR)/xde_place.def

CTS_DIR   := $(BUILD)/cts
GRT_DIR   := $(BUILD)/grt
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
FINAL_DEF := $(FINAL_DIR)/xde_final.def
FINAL_GDS := $(FINAL_DIR)/xde.gds

comma := ,
space := $(subst ,, )

include tools/tools.mk
include ci.mk
include scripts/trace.mk
include murphi/model.mk
include eco/eco.mk
include tb/mutants.mk
include tb/reset_skew.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)/orfs) \
       XDE_BUILD=$(abspath $(BUILD)) XDE_NETLIST=$(abspath $(NETLIST)) XDE_LEVEL=$(LEVEL) \
       XDE_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(THREADS) $(FLOW_TOOLS)

.PHONY: synth floorplan place cts grt route gds views power ir-edges signoff picture ci-flow signoff-early FORCE

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth: $(NETLIST)

# The level's period is an input of every stage, through the constraints.
$(STAMPS)/level.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo "$(LEVEL) core period $(CORE_PERIOD_NS) ns" | cmp -s - $@ \
	    || echo "$(LEVEL) core period $(CORE_PERIOD_NS) ns" > $@

$(BUILD)/rtl_files.f: rtl/files.f FORCE
	@mkdir -p $(BUILD)
	@{ for define in $(RTL_DEFINES); do echo "+define+$$define"; done; cat rtl/files.f; } > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(STAMPS)/synth.sha: $(STAMPS)/level.txt $(if $(RTL_DEFINES),$(BUILD)/rtl_files.f) FORCE
	@python3 flow/stamp.py $@ $(STAMPS)/level.txt $(RTL_LIST) $(SDC_FILES) tools/synth.tcl tools/tools.mk \
	    flow/event_nets.tcl

$(NETLIST): $(STAMPS)/synth.sha
	$(synth_run)

# --------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# --------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	@python3 flow/stamp.py $@ $(NETLIST) $(CELL_REPORT) $(SDC_FILES) flow/config.mk $(LEVEL_MK) \
	    flow/floorplan.py flow/make_tracks.tcl flow/pre_floorplan.tcl flow/scan_keep.tcl \
	    flow/event_nets.tcl flow/event_keep.tcl flow/scan_swap.tcl flow/cut_rows.tcl flow/pdn.tcl \
	    flow/fastroute.tcl $(PIN_PLAN)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	python3 flow/floorplan.py --cells $(CELL_REPORT) --netlist $(NETLIST) \
	    --liberty $(SLOW_LIB) --lef $(SRAM_LEFS) --out $(FLOORPLAN) $(if $(PIN_PLAN),--pins $(PIN_PLAN)) \
	    $(FLOORPLAN_ARGS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# The pin plan of the speed grade, from the base's final layout. It is
# committed, so that the grade builds without the base; the grade's
# sign-off compares its pins with the base's final DEF.
.PHONY: pin-plan
pin-plan: build/xde/final/xde_final.def flow/pin_plan.py
	python3 flow/pin_plan.py --def $< --out flow/xde_pins.txt \
	    --label "the final DEF of the base revision, release 1.1 (make pin-plan)"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

$(STAMPS)/global_place.sha: $(RESULTS)/2_floorplan.odb FORCE
	@python3 flow/stamp.py $@ $(RESULTS)/2_floorplan.odb flow/config.mk $(LEVEL_MK) \
	    flow/eco_padding.tcl flow/pre_global_place.tcl flow/placement_blockages.tcl flow/scan_stitch.tcl \
	    flow/port_buffers.tcl flow/port_places.tcl flow/post_global_place.tcl $(LEVEL_HOOKS)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(STAMPS)/place.sha: $(RESULTS)/3_3_place_gp.odb FORCE
	@python3 flow/stamp.py $@ $(RESULTS)/3_3_place_gp.odb flow/config.mk $(LEVEL_MK) flow/eco_padding.tcl \
	    flow/repair_place.tcl

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The derivative's outline is its own, sized at 48% within 0.5%, under the
# specification's die area bound.
CHECK_FLOORPLAN_ARGS_xde_3w := --utilization 0.48 --die-area-max 4.04e6
CHECK_FLOORPLAN_ARGS := $(CHECK_FLOORPLAN_ARGS_$(LEVEL))

define check_floorplan
	python3 scripts/check_floorplan.py --def $(1) --config flow/config.mk --lef $(SRAM_LEFS) \
	    --floorplan $(FLOORPLAN)/floorplan.txt --chains $(BUILD)/scan_chains.txt $(CHECK_FLOORPLAN_ARGS) $(2)
endef

place: $(PLACE_DIR)/timing.rpt $(PLACED_DEF)
	$(call check_floorplan,$(PLACED_DEF))

$(PLACE_DIR)/timing.rpt: $(RESULTS)/3_place.odb flow/report_place.tcl
	mkdir -p $(PLACE_DIR)
	env ODB=$< SDC=$(RESULTS)/3_place.sdc REPORT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	    $(LAYOUT_CMD) flow/report_place.tcl > $(PLACE_DIR)/timing.log 2>&1 \
	    || (tail -20 $(PLACE_DIR)/timing.log; exit 1)
	head -3 $@

$(PLACED_DEF): $(RESULTS)/3_place.odb flow/write_views.tcl
	mkdir -p $(PLACE_DIR)
	env ODB=$< DEF=$@ $(LAYOUT_CMD) flow/write_views.tcl > $(PLACE_DIR)/write_place.log

# --------------------------------------------------------------------------
# Stage reports
# --------------------------------------------------------------------------

# $(1) database, $(2) constraints, $(3) parasitics, $(4) report, $(5) corner,
# $(6) SPEF when the parasitics are read
define stage_report
	mkdir -p $(dir $(4))
	env ODB=$(1) SDC=$(2) PARASITICS=$(3) SPEF="$(6)" REPORT=$(4) CORNER=$(5) LIBS="$(LIBS_$(5))" \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_CMD) flow/report_stage.tcl > $(4:.rpt=.log) 2>&1 \
	    || (tail -20 $(4:.rpt=.log); exit 1)
	head -2 $(4)
endef

# Enable setup of every clock gate at the slow corner, with ideal clocks on
# the placement and on the built tree, where the enable loses the delay
# below the gate (flow/report_gates.tcl)
GATE_DIR := $(BUILD)/gates

# $(1) database, $(2) constraints, $(3) clocks, $(4) report
define gate_report
	mkdir -p $(dir $(4))
	env ODB=$(1) SDC=$(2) PARASITICS=placement CLOCKS=$(3) REPORT=$(4) LIBS="$(SLOW_LIBS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_CMD) flow/report_gates.tcl > $(4:.rpt=.log) 2>&1 \
	    || (tail -20 $(4:.rpt=.log); exit 1)
	grep -q '^GATES DONE' $(4:.rpt=.log)
	tail -1 $(4)
endef

.PHONY: gates
gates: $(GATE_DIR)/place.rpt $(GATE_DIR)/cts.rpt

$(GATE_DIR)/place.rpt: $(RESULTS)/3_place.odb flow/report_gates.tcl
	$(call gate_report,$<,$(RESULTS)/3_place.sdc,ideal,$@)

$(GATE_DIR)/cts.rpt: $(RESULTS)/4_cts.odb flow/report_gates.tcl
	$(call gate_report,$<,$(RESULTS)/4_cts.sdc,propagated,$@)

# Setup by endpoint group at the slow corner, with the functional
# constraints, at each saved stage: failing endpoints and those within
# 5% of the period (GROUP_SLACK), and the worst path of each group split
# into clock skew, cells and wires (flow/report_groups.tcl, path_groups.py).
GROUP_DIR   := $(BUILD)/groups
GROUP_SLACK ?= 0.333

# $(1) database, $(2) parasitics, $(3) clocks, $(4) name, $(5) SPEF
define group_report
	mkdir -p $(GROUP_DIR)
	env ODB=$(1) SDC=constraints/xde_func.sdc LIBS="$(SLOW_LIBS)" PARASITICS=$(2) CLOCKS=$(3) SPEF="$(5)" \
	    SLACK_MAX=$(GROUP_SLACK) REPORT=$(GROUP_DIR)/$(4).rpt PATHS=$(GROUP_DIR)/$(4)_paths.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_CMD) flow/report_groups.tcl > $(GROUP_DIR)/$(4).log 2>&1 \
	    || (tail -20 $(GROUP_DIR)/$(4).log; exit 1)
	python3 flow/path_groups.py $(GROUP_DIR)/$(4)_paths.txt >> $(GROUP_DIR)/$(4).rpt
endef

.PHONY: groups groups-place groups-release-at-150
groups-place: $(RESULTS)/3_place.odb
	$(call group_report,$(RESULTS)/3_place.odb,placement,ideal,place)
	sed -n '1,/^$$/p' $(GROUP_DIR)/place.rpt

groups: $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(VIEWS_DIR)/xde_slow.spef
	$(call group_report,$(RESULTS)/3_place.odb,placement,ideal,place)
	$(call group_report,$(RESULTS)/4_cts.odb,placement,propagated,cts)
	$(call group_report,$(RESULTS)/5_1_grt.odb,global_routing,propagated,grt)
	$(call group_report,$(RESULTS)/6_final.odb,spef,propagated,final,$(VIEWS_DIR)/xde_slow.spef)
	@for stage in place cts grt final; do echo "== $$stage"; sed -n '1,/^$$/p' $(GROUP_DIR)/$$stage.rpt; done

# The release 1.1 base layout, as built, timed at the 150 MHz period
groups-release-at-150:
	test -f build/xde/orfs/results/ihp-sg13g2/xde/base/6_final.odb -a -f build/xde/views/xde_slow.spef
	$(MAKE) --no-print-directory LEVEL=xde_150 BUILD=build/xde_150 GROUP_DIR=build/xde_150/groups_release \
	    RESULTS=build/xde/orfs/results/ihp-sg13g2/xde/base VIEWS_DIR=build/xde/views GROUP_SLACK=0 groups-final-only

.PHONY: groups-final-only
groups-final-only:
	$(call group_report,$(RESULTS)/6_final.odb,spef,propagated,final,$(VIEWS_DIR)/xde_slow.spef)
	sed -n '1,/^$$/p' $(GROUP_DIR)/final.rpt

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

cts: $(CTS_DIR)/timing_slow.rpt $(CTS_DIR)/timing_fast.rpt

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	@python3 flow/stamp.py $@ $(RESULTS)/3_place.odb $(SDC_FILES) flow/config.mk $(LEVEL_MK) \
	    flow/eco_padding.tcl flow/post_cts_macros.tcl flow/macro_clocks.tcl flow/post_cts.tcl flow/clock_room.tcl \
	    tools/tools.mk $(LEVEL_HOOKS)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts

$(CTS_DIR)/timing_%.rpt: $(RESULTS)/4_cts.odb flow/report_stage.tcl
	$(call stage_report,$<,$(RESULTS)/4_cts.sdc,placement,$@,$*)

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The design is judged here: detailed routing should start only without
# overflow and with slow setup no worse than -0.1 ns.
grt: $(GRT_DIR)/judged

$(GRT_DIR)/judged: $(GRT_DIR)/timing_slow.rpt $(GRT_DIR)/timing_fast.rpt flow/judge_route.py
	python3 flow/judge_route.py --log $(ORFS_LOGS)/5_1_grt.log \
	    --reports $(wildcard $(ORFS_REPORTS)/congestion_post_*.rpt) \
	    --timing $(GRT_DIR)/timing_slow.rpt --worst-slack -0.1 > $@.tmp; \
	    status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	@python3 flow/stamp.py $@ $(RESULTS)/4_cts.odb flow/config.mk $(LEVEL_MK) flow/eco_padding.tcl \
	    flow/fastroute.tcl flow/pre_global_route.tcl flow/post_global_route.tcl flow/recover_power.tcl \
	    flow/event_nets.tcl tools/tools.mk

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(ORFS_REPORTS)/congestion_post_*.rpt $(ORFS_REPORTS)/congestion_replaced_*.rpt $(ORFS_REPORTS)/congestion_full_reroute.rpt
	$(ORFS) do-5_1_grt

$(GRT_DIR)/timing_%.rpt: $(RESULTS)/5_1_grt.odb flow/report_stage.tcl
	$(call stage_report,$<,$(RESULTS)/5_1_grt.sdc,global_routing,$@,$*)

# --------------------------------------------------------------------------
# Detailed route and fill cells
# --------------------------------------------------------------------------

route: $(RESULTS)/5_route.odb
	grep -E "Total number of violations|violations =" $(ORFS_LOGS)/5_2_route.log | tail -1

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb $(GRT_DIR)/judged FORCE
	@python3 flow/stamp.py $@ $(RESULTS)/5_1_grt.odb flow/config.mk $(LEVEL_MK) tools/tools.mk tools/post_route.tcl \
	    flow/slew_eco.tcl

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# --------------------------------------------------------------------------
# Final database and GDS
# --------------------------------------------------------------------------

# The final step writes the database and DEF before it extracts, and the
# merge adds the SRAM layouts. Pins then get their drawn metal.
gds: $(FINAL_GDS) $(FINAL_DEF)

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

$(FINAL_DEF): $(RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $@

$(FINAL_GDS): $(RESULTS)/6_final.gds flow/gds_pins.py
	mkdir -p $(FINAL_DIR)
	klayout -b -r flow/gds_pins.py -rd input=$< -rd output=$@ > $(FINAL_DIR)/gds_pins.log 2>&1 \
	    || (tail -20 $(FINAL_DIR)/gds_pins.log; exit 1)
	tail -3 $(FINAL_DIR)/gds_pins.log

# --------------------------------------------------------------------------
# Supply feed points
# --------------------------------------------------------------------------

power: signoff/$(LEVEL)_power.toml

signoff/$(LEVEL)_power.toml: $(FINAL_DEF) flow/power_sources.py
	python3 flow/power_sources.py --def $(FINAL_DEF) --out $@

# A pessimistic case for the integration notes: the block fed only at both
# ends of its own TopMetal1 straps, with no chip grid above it.
IR_EDGE_DIR := build/ir_edges$(if $(filter-out xde,$(LEVEL)),_$(LEVEL))

ir-edges: $(FINAL_DEF) flow/power_sources.py
	mkdir -p $(IR_EDGE_DIR)
	python3 flow/power_sources.py --def $(FINAL_DEF) --edges --out $(IR_EDGE_DIR)/$(LEVEL)_power_edges.toml
	sed 's#"signoff/$(LEVEL)_power.toml"#"$(IR_EDGE_DIR)/$(LEVEL)_power_edges.toml"#' signoff/$(LEVEL).toml \
	    > $(IR_EDGE_DIR)/$(LEVEL)_edges.toml
	@grep -q "$(IR_EDGE_DIR)/$(LEVEL)_power_edges.toml" $(IR_EDGE_DIR)/$(LEVEL)_edges.toml \
	    || { echo "ir-edges: no power include to replace in signoff/$(LEVEL).toml"; exit 1; }
	signoff run $(IR_EDGE_DIR)/$(LEVEL)_edges.toml --only ir --out build/signoff/ir_edges$(if $(filter-out xde,$(LEVEL)),_$(LEVEL))

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, because
# with several corners loaded the fast view takes the slow delays.
VIEW_CORNERS := slow typ fast

VIEW_MODES   := func shift

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/xde_$(corner).lib $(VIEWS_DIR)/xde_$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/xde_$(mode)_$(corner).sdc)) \
       $(VIEWS_DIR)/xde.v $(VIEWS_DIR)/xde.lef
	@for corner in $(VIEW_CORNERS); do head -2 $(ROUTE_DIR)/timing_$$corner.rpt; done

# The netlist view leaves out fill, decap and antenna cells.
$(VIEWS_DIR)/xde.v: $(RESULTS)/6_final.gds flow/write_views.tcl
	mkdir -p $(VIEWS_DIR)
	env ODB=$(RESULTS)/6_final.odb NETLIST=$@ $(LAYOUT_CMD) flow/write_views.tcl \
	    > $(VIEWS_DIR)/netlist.log 2>&1 || (tail -20 $(VIEWS_DIR)/netlist.log; exit 1)

$(VIEWS_DIR)/xde_views.sdc: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	grep -v "^set_driving_cell" $(RESULTS)/6_final.sdc > $(VIEWS_DIR)/xde_views.sdc

# Typical parasitics are extracted by OpenROAD from the final DEF, with the
# kit's rules. It gives the same wires as the sign-off's own extraction,
# where the router's extraction gave 2.5% more capacitance (run 024).
EXTRACT_CMD := openroad -no_splash -no_init -threads $(THREADS) -exit
EXTRACT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

define extract_spef
	mkdir -p $(dir $(2))
	env DEF=$(1) SPEF=$(2) LEFS="$(EXTRACT_LEFS)" RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(EXTRACT_CMD) flow/write_spef.tcl > $(dir $(2))spef.log 2>&1 || (tail -20 $(dir $(2))spef.log; exit 1)
	@grep -q "^\*C_UNIT 1 PF$$" $(2) || { rm -f $(2); echo "views: $(2) has no capacitance unit of 1 PF"; exit 1; }
endef

$(VIEWS_DIR)/xde_typ.spef: $(FINAL_DEF) flow/write_spef.tcl
	$(call extract_spef,$(FINAL_DEF),$@)

# The kit's rules are typical only. Sign-off times the slow corner at 1.12
# and the fast corner at 0.88 times their capacitance, so the corner views
# carry the typical extraction with that capacitance unit.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_fast := 0.88

define corner_spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$(3)) PF/' $(1) > $(2)
	@grep -q "^\*C_UNIT $(SPEF_SCALE_$(3)) PF$$" $(2) || { rm -f $(2); echo "views: no capacitance unit to scale in $(1)"; exit 1; }
endef

$(VIEWS_DIR)/xde_slow.spef $(VIEWS_DIR)/xde_fast.spef: $(VIEWS_DIR)/xde_%.spef: $(VIEWS_DIR)/xde_typ.spef
	$(call corner_spef,$<,$@,$*)

# Routed timing of each corner comes from the same session inputs
$(VIEWS_DIR)/xde_%.lib: $(VIEWS_DIR)/xde_%.spef $(VIEWS_DIR)/xde_views.sdc flow/write_timing_view.tcl \
                        flow/report_stage.tcl
	env ODB=$(RESULTS)/6_final.odb SDC=$(VIEWS_DIR)/xde_views.sdc SPEF=$< CORNER=$* LIBS="$(LIBS_$*)" \
	    LIBERTY=$@ $(LAYOUT_CMD) flow/write_timing_view.tcl > $(VIEWS_DIR)/lib_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/lib_$*.log; exit 1)
	$(call stage_report,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.sdc,spef,$(ROUTE_DIR)/timing_$*.rpt,$*,$<)

$(VIEWS_DIR)/xde.lef: $(RESULTS)/6_final.gds flow/write_abstract.tcl
	mkdir -p $(VIEWS_DIR)
	env ODB=$(RESULTS)/6_final.odb LEF=$@ LIBS="$(TYP_LIBS)" \
	    $(LAYOUT_CMD) flow/write_abstract.tcl > $(VIEWS_DIR)/lef.log 2>&1 || (tail -20 $(VIEWS_DIR)/lef.log; exit 1)
	@if grep -q "TopMetal2" $@; then echo "$@ has TopMetal2 shapes"; exit 1; fi

# Each mode's constraints are written flat at each corner, with the port
# budgets counted from the clock arrival of the routed tree there. The
# register that a budget refers to is the one at the median arrival, so it
# differs between corners.
define mode_sdc
	env ODB=$(1) MODE=$(2) MODE_SDC=$(abspath constraints/xde_$(2).sdc) OUT_SDC=$(4) SPEF=$(dir $(4))xde_$(3).spef \
	    LIBS="$(LIBS_$(3))" $(5) flow/write_abstract.tcl > $(dir $(4))sdc_$(2)_$(3).log 2>&1 \
	    || (tail -20 $(dir $(4))sdc_$(2)_$(3).log; exit 1)
endef

$(VIEWS_DIR)/xde_func_%.sdc: constraints/xde_func.sdc $(VIEWS_DIR)/xde_%.spef flow/write_abstract.tcl
	$(call mode_sdc,$(RESULTS)/6_final.odb,func,$*,$@,$(LAYOUT_CMD))

$(VIEWS_DIR)/xde_shift_%.sdc: constraints/xde_shift.sdc $(VIEWS_DIR)/xde_%.spef flow/write_abstract.tcl
	$(call mode_sdc,$(RESULTS)/6_final.odb,shift,$*,$@,$(LAYOUT_CMD))

# --------------------------------------------------------------------------
# Data transition
# --------------------------------------------------------------------------

# Worst slew against its own limit, and the nets above the 1.25 ns limit
# and above the repair target, at each saved stage (slow corner, scan
# ports free) and on the final layout in each mode at each corner.
SLEW_DIR    ?= $(BUILD)/slew
SLEW_LIMIT  := $(shell sed -n 's/^export SLEW_LIMIT *= *//p' flow/config.mk)
SLEW_MARGIN := $(shell sed -n 's/^export SLEW_MARGIN *= *//p' flow/config.mk)

# $(1) database, $(2) constraints, $(3) parasitics, $(4) report, $(5) corner, $(6) SPEF
define slew_report
	@mkdir -p $(dir $(4))
	@env ODB=$(1) SDC=$(2) PARASITICS=$(3) SPEF="$(6)" REPORT=$(4) CORNER=$(5) LIBS="$(LIBS_$(5))" \
	    SLEW_LIMIT=$(SLEW_LIMIT) SLEW_MARGIN=$(SLEW_MARGIN) PLATFORM_DIR=$(PLATFORM_DIR) $(SLEW_ENV) \
	    $(LAYOUT_CMD) flow/report_slew.tcl > $(4:.rpt=.log) 2>&1 || (tail -20 $(4:.rpt=.log); exit 1)
	@echo "$(notdir $(4:.rpt=)): $$(sed -n 1p $(4) | cut -d' ' -f2-) | $$(sed -n 3p $(4) | cut -d' ' -f2-)"
endef

.PHONY: slew slew-stages
slew-stages: $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb flow/report_slew.tcl
	$(call slew_report,$(RESULTS)/3_place.odb,$(FLOW_SDC),placement,$(SLEW_DIR)/place_slow.rpt,slow)
	$(call slew_report,$(RESULTS)/4_cts.odb,$(FLOW_SDC),placement,$(SLEW_DIR)/cts_slow.rpt,slow)
	$(call slew_report,$(RESULTS)/5_1_grt.odb,$(FLOW_SDC),global_routing,$(SLEW_DIR)/grt_slow.rpt,slow)

SLEW_ODB   ?= $(RESULTS)/6_final.odb
SLEW_VIEWS ?= $(VIEWS_DIR)

slew: views flow/report_slew.tcl
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(MAKE) --no-print-directory slew-final SLEW_MODE=$$mode SLEW_CORNER=$$corner || exit 1; \
	done; done

# Every final layout of the release, each into a folder of its own
.PHONY: slew-levels
slew-levels:
	@status=0; \
	for level in xde xde_150 xde_3w; do \
	    $(MAKE) --no-print-directory LEVEL=$$level slew SLEW_DIR=build/slew/$$level || status=1; \
	done; \
	for eco in xde:eco xde_150:xde_150_eco xde_3w:xde_3w_eco; do \
	    level=$${eco%%:*}; folder=build/$${eco#*:}; \
	    $(MAKE) --no-print-directory LEVEL=$$level slew SLEW_ODB=$$folder/final/xde_eco.odb \
	        SLEW_VIEWS=$$folder/views SLEW_DIR=build/slew/$${level}_eco || status=1; \
	done; \
	exit $$status

.PHONY: slew-final
slew-final:
	$(call slew_report,$(SLEW_ODB),$(SLEW_VIEWS)/xde_$(SLEW_MODE)_$(SLEW_CORNER).sdc,spef,$(SLEW_DIR)/final_$(SLEW_MODE)_$(SLEW_CORNER).rpt,$(SLEW_CORNER),$(SLEW_VIEWS)/xde_$(SLEW_CORNER).spef)

# --------------------------------------------------------------------------
# Sign-off from a clean build
# --------------------------------------------------------------------------

# The project's own checks of scripts/checks.mk. Each script must exist,
# and every check runs even after one fails.
SIGNOFF_SCRIPTS := scripts/scan_shift.py scripts/clock_tree.sh scripts/leaf_fanout.tcl \
                   scripts/check_no_tm2.py

-include scripts/checks.mk
-include scripts/clock_wires.mk

# Both revisions from a clean build: the base to GDS and its views, then
# the ECO on a copy of the routed base. Each sign-off run and every check
# runs even after one fails, and the ECO sign-off needs its layout. The
# targets ending in -bad run their comparison first, then show it failing
# on a trace with one change.
ECO_CHECKS = CHECK_NETLIST=$(ECO_VIEWS)/xde.v CHECK_DEF=$(ECO_DEF) CHECK_GDS=$(ECO_GDS) \
             CHECK_VIEWS=$(ECO_VIEWS) CHECK_CHAINS=$(ECO_CHAINS) LEAF_FANOUT_LIMIT=8 \
             CHECK_SIGNOFF=build/signoff/xde_eco/report.json \
             CHECK_DIR=build/checks_eco

# The 150 MHz grade's own checks: the same targets in its build folder.
X150_CHECKS = LEVEL=xde_150 CHECK_DIR=build/checks_150 CHECK_SIGNOFF=build/signoff/xde_150/report.json

# The grade's ECO revision: the checks of the 133.3 MHz ECO on its files,
# with the grade's floorplan.
X150_ECO_BUILD  := build/xde_150_eco
X150_ECO_CHECKS = LEVEL=xde_150 CHECK_NETLIST=$(X150_ECO_BUILD)/views/xde.v \
                  CHECK_DEF=$(X150_ECO_BUILD)/final/xde_eco_final.def CHECK_GDS=$(X150_ECO_BUILD)/final/xde_eco.gds \
                  CHECK_VIEWS=$(X150_ECO_BUILD)/views CHECK_CHAINS=$(X150_ECO_BUILD)/scan_chains.txt \
                  LEAF_FANOUT_LIMIT=8 CHECK_SIGNOFF=build/signoff/xde_150_eco/report.json \
                  CHECK_DIR=build/checks_150_eco

# The three-way derivative's own checks, on its layout and floorplan. Its
# spare flops capture 0 in the scan capture case.
X3W_CHECKS = LEVEL=xde_3w CHECK_DIR=build/checks_3w CHECK_SIGNOFF=build/signoff/xde_3w/report.json \
             CHECK_SCAN_ARGS="--spares 'spare_*'"

# The derivative's metal-only ECO: the same checks on its files, with the
# spare flop that holds the sticky alarm named for the capture case. No
# clock sink is added, so the leaves keep the base's limit.
X3W_ECO_BUILD  := build/xde_3w_eco
X3W_ECO_STICKY  = $(shell awk '$$2 == "FLOP" { print $$3 }' $(X3W_ECO_BUILD)/layout/spares.txt 2>/dev/null)
X3W_ECO_CHECKS  = LEVEL=xde_3w CHECK_NETLIST=$(X3W_ECO_BUILD)/views/xde.v \
                  CHECK_DEF=$(X3W_ECO_BUILD)/final/xde_eco_final.def CHECK_GDS=$(X3W_ECO_BUILD)/final/xde_eco.gds \
                  CHECK_VIEWS=$(X3W_ECO_BUILD)/views CHECK_CHAINS=$(X3W_ECO_BUILD)/scan_chains.txt \
                  CHECK_REFERENCE=$(X3W_ECO_BUILD)/synth/xde.v \
                  CHECK_SCAN_ARGS="--spares 'spare_*' --alias $(X3W_ECO_STICKY)=u_regs.alarm_sticky_q" \
                  CHECK_SIGNOFF=build/signoff/xde_3w_eco/report.json CHECK_DIR=build/checks_3w_eco
X3W_ECO_TRACES  = TRACE_DEFINES=XDE_TAG_WAYS=3 TRACE_BUILD=build/trace_3w_eco \
                  TRACE_ECO_BUILD=build/trace_3w_eco/eco TRACE_ECO_NETLIST=$(X3W_ECO_BUILD)/views/xde.v

# The sticky flop's spare is read from the ECO's spare list, so the checks
# run in a make of their own once the ECO is built.
.PHONY: own-checks-3w-eco
own-checks-3w-eco:
	@test -n "$(X3W_ECO_STICKY)" || { echo "own-checks-3w-eco: no spare flop in $(X3W_ECO_BUILD)/layout/spares.txt"; exit 1; }
	$(MAKE) --no-print-directory own-checks $(X3W_ECO_CHECKS)

# Spare cell inventory of the derivative, and of its ECO against it
SPARE_MIX := $(shell sed -n '/^export SPARE_MIX/,/[^\\]$$/p' flow/xde_3w.mk | sed 's/.*=//; s/\\//' | tr '\n' ' ')
SPARE_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: spare-inventory
spare-inventory:
	@test -n "$(strip $(SPARE_MIX))" || { echo "spare-inventory: no SPARE_MIX in flow/xde_3w.mk"; exit 1; }
	mkdir -p build/checks_3w build/checks_3w_eco
	python3 scripts/spare_inventory.py --def build/xde_3w/final/xde_final.def --lef $(SPARE_LEF) \
	    --mix "$(SPARE_MIX)" --out build/checks_3w/spare_inventory.txt
	python3 scripts/spare_inventory.py --def $(X3W_ECO_BUILD)/final/xde_eco_final.def --lef $(SPARE_LEF) \
	    --mix "$(SPARE_MIX)" --base build/xde_3w/final/xde_final.def --out build/checks_3w_eco/spare_inventory.txt

# The base's inventory on a copy with one spare flop moved onto a clock
# gate's leaf, which the check must reject
.PHONY: spare-inventory-bad
spare-inventory-bad:
	mkdir -p build/checks_3w/spare_bad
	python3 scripts/spare_inventory.py --def build/xde_3w/final/xde_final.def --lef $(SPARE_LEF) \
	    --mix "$(SPARE_MIX)" --out build/checks_3w/spare_bad/unused.txt \
	    --bad-clock build/checks_3w/spare_bad/gated.def
	@python3 scripts/spare_inventory.py --def build/checks_3w/spare_bad/gated.def --lef $(SPARE_LEF) \
	    --mix "$(SPARE_MIX)" --out build/checks_3w/spare_bad/inventory.txt > build/checks_3w/spare_bad/result.txt 2>&1; \
	    status=$$?; cat build/checks_3w/spare_bad/result.txt; \
	if [ $$status -eq 0 ] || ! grep -q "clock passes .*sg13g2_slgcp_1" build/checks_3w/spare_bad/result.txt; then \
	    echo "spare-inventory-bad: the gated spare flop was not caught"; exit 1; fi
	@echo "spare-inventory-bad: gated spare flop caught"

# Clock wiring of each ECO against its base, strict on all three with the
# leaf of the sticky flop allowed by name, and that leaf's sink arrivals,
# insertion delay and skew before and after
.PHONY: clock-wires
clock-wires:
	@status=0; \
	$(MAKE) --no-print-directory check-clock-wires $(CLOCK_WIRES_X3W_ECO) || status=1; \
	$(MAKE) --no-print-directory clock-wires-bad $(CLOCK_WIRES_X3W_ECO) || status=1; \
	$(MAKE) --no-print-directory clock-leaf $(CLOCK_WIRES_X3W_ECO) || status=1; \
	$(MAKE) --no-print-directory check-clock-wires $(CLOCK_WIRES_XDE_ECO) || status=1; \
	$(MAKE) --no-print-directory clock-leaf $(CLOCK_WIRES_XDE_ECO) || status=1; \
	$(MAKE) --no-print-directory check-clock-wires $(CLOCK_WIRES_X150_ECO) || status=1; \
	$(MAKE) --no-print-directory clock-leaf $(CLOCK_WIRES_X150_ECO) || status=1; \
	exit $$status

# Alarm runs of the grade's ECO at its core clock, in folders of their own
X150_ECO_TRACES = TRACE_PERIOD_NS=6.667 TRACE_RING_NS=20.004 TRACE_BUILD=build/trace_150_eco \
                  TRACE_ECO_BUILD=build/trace_150_eco/eco TRACE_ECO_NETLIST=$(X150_ECO_BUILD)/views/xde.v

# Released files rebuilt from the current sources, against the digests of
# release 1.7, with date lines left out. The -bad target moves the first
# placed cell of a copy of the grade's DEF and must see it fail.
RELEASE_DIGESTS := runs/release_1_7_digests.txt

# The derivative's pin mapping on a copy of the pin plan with two north
# pins swapped: the order check against the base layout must stop it.
PIN_MAP_BAD := build/pin_map_bad

.PHONY: pin-map-bad
pin-map-bad: $(NETLIST)
	@test "$(LEVEL)" = xde_3w || { echo "pin-map-bad: run with LEVEL=xde_3w"; exit 1; }
	@test -f $(PIN_ORDER_REF) || { echo "pin-map-bad: $(PIN_ORDER_REF) is missing"; exit 1; }
	rm -rf $(PIN_MAP_BAD) && mkdir -p $(PIN_MAP_BAD)
	awk '$$1 == "refill_req_addr[0]" { first = NR } $$1 == "refill_req_addr[10]" { second = NR } \
	    { line[NR] = $$0; x[NR] = $$3 } END { for (i = 1; i <= NR; i++) { \
	    if (i == first) sub(x[first], x[second], line[i]); else if (i == second) sub(x[second], x[first], line[i]); \
	    print line[i] } }' $(PIN_PLAN) > $(PIN_MAP_BAD)/pins_swapped.txt
	@! cmp -s $(PIN_PLAN) $(PIN_MAP_BAD)/pins_swapped.txt || { echo "pin-map-bad: the copy was not changed"; exit 1; }
	@python3 flow/floorplan.py --cells $(CELL_REPORT) --netlist $(NETLIST) --liberty $(SLOW_LIB) --lef $(SRAM_LEFS) \
	    --out $(PIN_MAP_BAD)/floorplan --pins $(PIN_MAP_BAD)/pins_swapped.txt --utilization 0.48 --map-pins \
	    --pin-order $(PIN_ORDER_REF) > $(PIN_MAP_BAD)/result.txt 2>&1; status=$$?; \
	cat $(PIN_MAP_BAD)/result.txt; \
	if [ $$status -eq 0 ] || ! grep -q "pin order on the top edge differs" $(PIN_MAP_BAD)/result.txt; then \
	    echo "pin-map-bad: the swapped pins were not caught"; exit 1; fi
	@echo "pin-map-bad: swapped pins caught"

.PHONY: release-compare release-compare-bad
release-compare:
	python3 scripts/release_digests.py compare --digests $(RELEASE_DIGESTS)

release-compare-bad:
	rm -rf build/release_bad && mkdir -p build/release_bad/xde_150/final
	sed '0,/ PLACED ( /s/ PLACED ( / PLACED ( 9/' build/xde_150/final/xde_final.def \
	    > build/release_bad/xde_150/final/xde_final.def
	@! cmp -s build/xde_150/final/xde_final.def build/release_bad/xde_150/final/xde_final.def \
	    || { echo "release-compare-bad: the copy was not changed"; exit 1; }
	@python3 scripts/release_digests.py compare --digests $(RELEASE_DIGESTS) --build build/release_bad \
	    --levels xde_150 --copies build > build/release_bad/result.txt 2>&1; status=$$?; \
	cat build/release_bad/result.txt; \
	if [ $$status -ne 1 ] || ! grep -q "DIFFERS" build/release_bad/result.txt; then \
	    echo "release-compare-bad: the changed DEF was not caught"; exit 1; fi
	@echo "release-compare-bad: changed DEF caught"

# The sign-off runs as steps in three lanes, side by side. Layouts: the
# base and the grade first, then each ECO on its routed base and the
# derivative on the base's pin order. Sign-off runs: one level at a time,
# each once its layout is built. Checks: the RTL checks first, then each
# level's own checks once its sign-off report is written, then the checks
# across levels. Each step writes its output to build/steps/STEP.log and its
# exit status to build/steps/STEP.rc, a step that needs another runs only if
# that one passed, and every step runs even after one fails; the summary
# fails when any step did. Layouts keep THREADS each, so they equal the
# layouts of a serial build.
STEP_DIR   := build/steps
STEP_JOBS  ?= 6
STEP_MAKE   = $(MAKE) --no-print-directory -j1
step_run    = mkdir -p $(STEP_DIR); echo "$$(date -u +%T) start $@"; \
              ( set -o pipefail; $(1) ) > $(STEP_DIR)/$@.log 2>&1; echo $$? > $(STEP_DIR)/$@.rc; \
              echo "$$(date -u +%T) end $@: exit $$(cat $(STEP_DIR)/$@.rc)"
step_needs  = for need in $(1); do test "$$(cat $(STEP_DIR)/$$need.rc 2>/dev/null)" = 0 \
                  || { echo "$@: $$need did not pass, so this step is not run"; exit 1; }; done

SIGNOFF_STEPS := layout-xde layout-xde-eco layout-150 layout-150-eco layout-3w layout-3w-eco \
                 signoff-xde signoff-150 signoff-xde-eco signoff-150-eco signoff-3w signoff-3w-eco \
                 checks-rtl checks-xde checks-150 checks-xde-eco checks-150-eco checks-3w checks-3w-eco \
                 checks-levels
.PHONY: signoff signoff-steps $(SIGNOFF_STEPS)

signoff:
	rm -rf $(BUILD) $(ECO_BUILD) build/xde_150 $(X150_ECO_BUILD) build/xde_3w $(X3W_ECO_BUILD) build/checks \
	    build/checks_eco build/checks_150 build/checks_150_eco build/checks_3w build/checks_3w_eco \
	    build/trace_150_eco build/trace_3w build/trace_3w_eco build/trace_3w_eco_netlist $(MUTANT_PROOF_DIR) \
	    $(STEP_DIR)
	@for script in scripts/checks.mk $(SIGNOFF_SCRIPTS); do \
	    test -f $$script || { echo "missing check $$script"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j$(STEP_JOBS) signoff-steps
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    rc=$$(cat $(STEP_DIR)/$$step.rc 2>/dev/null || echo none); \
	    misses=$$(grep -c "^MISS " $(STEP_DIR)/$$step.log 2>/dev/null); \
	    if [ "$$rc" != 0 ]; then state="FAIL (exit $$rc)"; failed=1; \
	    elif [ "$${misses:-0}" -gt 0 ]; then state="met but for $$misses misses in signoff/pending"; \
	    else state=pass; fi; \
	    printf '%-16s %s\n' $$step "$$state"; \
	done; \
	grep -h "^SIGNOFF " $(STEP_DIR)/signoff-*.log; \
	grep -h "^MISS " $(STEP_DIR)/*.log; \
	if [ $$failed -ne 0 ]; then echo "signoff: a step failed, see $(STEP_DIR)"; exit 1; fi; \
	misses=$$(cat $(STEP_DIR)/*.log | grep -c "^MISS "); \
	if [ $$misses -gt 0 ]; then echo "signoff: no step failed; $$misses misses, each above with its figure and a row in signoff/pending;" \
	        "not signed off while a miss stands"; \
	else echo "signoff: every step passed"; fi

signoff-steps: $(SIGNOFF_STEPS)

# Layouts
layout-xde:
	@$(call step_run,$(STEP_MAKE) gds views power)
layout-xde-eco: layout-xde
	@$(call step_run,$(call step_needs,layout-xde); $(STEP_MAKE) eco-rtl eco-synth eco-layout eco-views)
layout-150:
	@$(call step_run,$(STEP_MAKE) LEVEL=xde_150 gds views power)
layout-150-eco: layout-150
	@$(call step_run,$(call step_needs,layout-150); \
	    $(STEP_MAKE) LEVEL=xde_150 eco-rtl eco-synth eco-layout eco-views eco-cost eco-cost-final)
layout-3w: layout-xde
	@$(call step_run,$(call step_needs,layout-xde); $(STEP_MAKE) LEVEL=xde_3w gds views power)
layout-3w-eco: layout-3w
	@$(call step_run,$(call step_needs,layout-3w); \
	    $(STEP_MAKE) LEVEL=xde_3w eco-rtl eco-synth eco-layout eco-views eco-cost)

# Sign-off runs, one at a time
signoff-xde: layout-xde
	@$(call step_run,$(call step_needs,layout-xde); signoff run signoff/xde.toml $(SIGNOFF_ARGS))
signoff-150: layout-150 signoff-xde
	@$(call step_run,$(call step_needs,layout-150); signoff run signoff/xde_150.toml $(SIGNOFF_ARGS))
signoff-xde-eco: layout-xde-eco signoff-150
	@$(call step_run,$(call step_needs,layout-xde-eco); signoff run signoff/xde_eco.toml $(SIGNOFF_ARGS))
signoff-150-eco: layout-150-eco signoff-xde-eco
	@$(call step_run,$(call step_needs,layout-150-eco); signoff run signoff/xde_150_eco.toml $(SIGNOFF_ARGS))
signoff-3w: layout-3w signoff-150-eco
	@$(call step_run,$(call step_needs,layout-3w); signoff run signoff/xde_3w.toml $(SIGNOFF_ARGS))
signoff-3w-eco: layout-3w-eco signoff-3w
	@$(call step_run,$(call step_needs,layout-3w-eco); signoff run signoff/xde_3w_eco.toml $(SIGNOFF_ARGS))

# Each target of a check step in a make of its own, so that one failing
# target does not keep the next from running: $(call step_each,TARGETS,ARGS)
step_each = for target in $(1); do $(STEP_MAKE) $$target $(2) || status=1; done

# Checks, one step at a time. Each check of a step runs even after one fails.
checks-rtl:
	@$(call step_run,status=0; \
	    $(STEP_MAKE) trace-rtl TRACE_DEFINES=XDE_TAG_WAYS=3 TRACE_BUILD=build/trace_3w || status=1; \
	    $(call step_each,ci-trace ci-xcheck trace-eco-rtl trace-alarm-bad); \
	    $(call step_each,mutant-proofs mutant-verdicts-bad eviction-mutant-bad eviction-ways eviction-ways-bad); \
	    $(call step_each,reset-data-bad reset-crossing-bad); \
	    $(call step_each,reset-skew reset-skew-bad); \
	    exit $$status)
checks-xde: signoff-xde checks-rtl
	@$(call step_run,$(call step_needs,signoff-xde); status=0; \
	    $(STEP_MAKE) own-checks || status=1; \
	    $(STEP_MAKE) trace-netlist TRACE_NETLIST=$(VIEWS_DIR)/xde.v || status=1; \
	    exit $$status)
checks-150: signoff-150 checks-xde
	@$(call step_run,$(call step_needs,signoff-150); status=0; \
	    $(STEP_MAKE) own-checks $(X150_CHECKS) || status=1; \
	    $(STEP_MAKE) trace-netlist TRACE_NETLIST=build/xde_150/views/xde.v \
	        TRACE_BUILD=build/trace_150_netlist || status=1; \
	    exit $$status)
checks-xde-eco: signoff-xde-eco checks-150
	@$(call step_run,$(call step_needs,signoff-xde-eco); status=0; \
	    $(STEP_MAKE) eco-equivalence || status=1; \
	    $(STEP_MAKE) own-checks $(ECO_CHECKS) || status=1; \
	    $(STEP_MAKE) trace-netlist TRACE_NETLIST=$(ECO_VIEWS)/xde.v TRACE_BUILD=build/trace_eco_netlist || status=1; \
	    $(STEP_MAKE) trace-alarm-netlist-bad TRACE_ECO_NETLIST=$(ECO_VIEWS)/xde.v || status=1; \
	    $(STEP_MAKE) eco-ir-edges || status=1; \
	    exit $$status)
checks-150-eco: signoff-150-eco checks-xde-eco
	@$(call step_run,$(call step_needs,signoff-150-eco); status=0; \
	    $(STEP_MAKE) LEVEL=xde_150 eco-equivalence || status=1; \
	    $(STEP_MAKE) own-checks $(X150_ECO_CHECKS) || status=1; \
	    $(STEP_MAKE) trace-netlist TRACE_NETLIST=$(X150_ECO_BUILD)/views/xde.v \
	        TRACE_BUILD=build/trace_150_eco_netlist || status=1; \
	    $(call step_each,trace-alarm-bad trace-alarm-netlist-bad,$(X150_ECO_TRACES)); \
	    $(STEP_MAKE) LEVEL=xde_150 eco-ir-edges || status=1; \
	    exit $$status)
checks-3w: signoff-3w checks-150-eco
	@$(call step_run,$(call step_needs,signoff-3w); status=0; \
	    $(STEP_MAKE) own-checks $(X3W_CHECKS) || status=1; \
	    $(STEP_MAKE) trace-netlist TRACE_NETLIST=build/xde_3w/views/xde.v \
	        TRACE_BUILD=build/trace_3w_netlist || status=1; \
	    $(call step_each,pin-map-bad ir-edges,LEVEL=xde_3w); \
	    exit $$status)
checks-3w-eco: signoff-3w-eco checks-3w
	@$(call step_run,$(call step_needs,signoff-3w-eco); status=0; \
	    $(STEP_MAKE) LEVEL=xde_3w eco-equivalence || status=1; \
	    $(STEP_MAKE) own-checks-3w-eco || status=1; \
	    $(STEP_MAKE) trace-netlist TRACE_NETLIST=$(X3W_ECO_BUILD)/views/xde.v \
	        TRACE_BUILD=build/trace_3w_eco_netlist || status=1; \
	    $(STEP_MAKE) trace-alarm-netlist-bad $(X3W_ECO_TRACES) || status=1; \
	    $(STEP_MAKE) LEVEL=xde_3w eco-ir-edges || status=1; \
	    $(call step_each,spare-inventory spare-inventory-bad); \
	    $(STEP_MAKE) LEVEL=xde_3w eco-slew || status=1; \
	    exit $$status)

# Checks across the levels, once every layout is built
checks-levels: layout-xde-eco layout-150-eco layout-3w-eco checks-3w-eco
	@$(call step_run,$(call step_needs,layout-xde layout-xde-eco layout-150 layout-150-eco layout-3w layout-3w-eco); \
	    status=0; \
	    $(call step_each,release-compare release-compare-bad); \
	    $(STEP_MAKE) clock-wires || status=1; \
	    $(STEP_MAKE) slew-levels || status=1; \
	    $(STEP_MAKE) reset-data-levels || status=1; \
	    exit $$status)

# --------------------------------------------------------------------------
# CI flow: synthesis through global placement
# --------------------------------------------------------------------------

$(GP_DEF) $(GP_NETLIST) $(GP_NETLIST_NOSCAN): $(RESULTS)/3_3_place_gp.odb flow/write_views.tcl
	mkdir -p $(PLACE_DIR)
	env ODB=$< DEF=$(GP_DEF) NETLIST=$(GP_NETLIST) NETLIST_NOSCAN=$(GP_NETLIST_NOSCAN) \
	    $(LAYOUT_CMD) flow/write_views.tcl > $(PLACE_DIR)/write_gp.log

ci-flow: $(GP_DEF)
	env ODB=$(RESULTS)/3_3_place_gp.odb SDC=$(FLOW_SDC) LIBS="$(SLOW_LIBS)" GRID_CHECK=floorplan \
	    $(LAYOUT_CMD) flow/ci_checks.tcl > $(PLACE_DIR)/ci_checks.log 2>&1; \
	    status=$$?; grep -E "^(CHECK|FAIL)" $(PLACE_DIR)/ci_checks.log; exit $$status
	@if grep -E "\[WARNING STA-[0-9]+\].*(not found|does nothing|is dropped)" $(PLACE_DIR)/ci_checks.log; then \
	    echo "FAIL constraints: an SDC pattern matches nothing"; exit 1; fi
	@echo "CHECK constraints_match: pass"
	$(call check_floorplan,$(GP_DEF),--global-placement)

signoff-early: $(GP_DEF)
	@test -f signoff/$(LEVEL).toml || (echo "signoff/$(LEVEL).toml is missing"; exit 1)
	signoff run signoff/$(LEVEL).toml --early $(GP_DEF) \
	    --out build/signoff_early_flow$(if $(filter-out xde,$(LEVEL)),_$(LEVEL))

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------

picture: $(RUNS)/$(LEVEL)_place.png $(RUNS)/$(LEVEL)_layout.png

$(RUNS)/$(LEVEL)_layout.png: $(FINAL_DEF) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1


# The derivative's spare cells, highlighted on its final layout
$(RUNS)/xde_3w_spares.png: build/xde_3w/final/xde_final.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ HIGHLIGHT_CELLS="spare_*" LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > build/xde_3w/final/spares_picture.log 2>&1

$(RUNS)/$(LEVEL)_place.png: $(PLACED_DEF) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	    openroad -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
