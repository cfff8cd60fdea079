# ==========================================================================
# ci.mk : continuous-integration and check targets
# ==========================================================================

SIGNOFF_CONFIG ?= signoff/xde.toml
CI_OUT         := build/signoff

.PHONY: ci ci-function ci-model ci-trace ci-xcheck

# --------------------------------------------------------------------------
# CI sequence
# --------------------------------------------------------------------------

ci: ci-function ci-model ci-trace ci-xcheck ci-eviction-ways ci-scan-run ci-eco-bench ci-flow ci-random-start equivalence \
    ci-reset-data ci-reset-skew signoff-early ci-150 ci-150-eco ci-eco-early ci-3w ci-3w-eco
	@echo "CI PASS"

# Reset nets read as data, on the synthesis of the flow below
.PHONY: ci-reset-data
ci-reset-data: ci-flow
	$(MAKE) --no-print-directory reset-data reset-data-bad reset-crossing-bad

# Ring reset skew on a coarser sweep, and its bad copy
.PHONY: ci-reset-skew
ci-reset-skew:
	$(MAKE) --no-print-directory reset-skew reset-skew-bad \
	    RESET_SKEW_ARGS="+rest_step=0.5 +write_step=5 +phases=2"

# Lock, design, bench, coverage and mutants of the sign-off command
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function

# The 150 MHz grade: its lock, design and bench, then its flow through
# global placement with the placement checks and the early sign-off run.
.PHONY: ci-150
ci-150:
	signoff run signoff/xde_150.toml --only lock,design,bench --out $(CI_OUT)/ci_150_function
	$(MAKE) --no-print-directory LEVEL=xde_150 ci-flow signoff-early

# The three-way derivative: its lock, design and bench, then its flow
# through global placement with the placement checks and the early
# sign-off run. The pin order of its placed DEF is held to that of the
# base's placed DEF of ci-flow, whose pins are those of the base's final
# layout, both in the floorplan script and by the sign-off's frozen check.
.PHONY: ci-3w
ci-3w:
	signoff run signoff/xde_3w.toml --only lock,design,bench --out $(CI_OUT)/ci_3w_function
	test -f $(GP_DEF) || $(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory LEVEL=xde_3w PIN_ORDER_REF=$(GP_DEF) ci-flow signoff-early
	signoff run signoff/xde_3w.toml --only frozen -D layout=build/xde_3w/place/xde_gp.def \
	    -D pin_reference=$(GP_DEF) --out $(CI_OUT)/ci_3w_frozen

# The derivative's metal-only ECO: its patched sources at three ways, the
# lock, design and bench checks of the sign-off command, and the ECO bench.
# Its layout needs the routed derivative, so it runs in make signoff.
.PHONY: ci-3w-eco
ci-3w-eco:
	$(MAKE) --no-print-directory LEVEL=xde_3w eco-rtl
	signoff run signoff/xde_3w_eco.toml --only lock,design,bench --out $(CI_OUT)/ci_3w_eco_function
	$(MAKE) --no-print-directory LEVEL=xde_3w eco-rtl eco-bench ECO_BUILD=$(ECO_CI_BUILD)_3w

# The 150 MHz grade's ECO revision: its patched sources, the lock, design
# and bench checks of the sign-off command, and the ECO bench at 6.667 ns
.PHONY: ci-150-eco
ci-150-eco:
	$(MAKE) --no-print-directory -f eco/eco.mk LEVEL=xde_150 eco-rtl
	signoff run signoff/xde_150_eco.toml --only lock,design,bench --out $(CI_OUT)/ci_150_eco_function
	$(MAKE) --no-print-directory -f eco/eco.mk LEVEL=xde_150 eco-rtl eco-bench ECO_BUILD=$(ECO_CI_BUILD)_150

# The early sign-off run of each ECO level, on its synthesized netlist,
# since CI does not lay the ECOs out
.PHONY: ci-eco-early
ci-eco-early:
	$(MAKE) --no-print-directory eco-rtl eco-synth
	signoff run signoff/xde_eco.toml --early build/eco/synth/xde.v --out build/signoff_early_xde_eco
	$(MAKE) --no-print-directory LEVEL=xde_150 eco-rtl eco-synth
	signoff run signoff/xde_150_eco.toml --early build/xde_150_eco/synth/xde.v --out build/signoff_early_xde_150_eco
	$(MAKE) --no-print-directory LEVEL=xde_3w eco-rtl eco-synth
	signoff run signoff/xde_3w_eco.toml --early build/xde_3w_eco/synth/xde.v --out build/signoff_early_xde_3w_eco

# Reference model against the standards' known answers, and the committed cases
ci-model:
	python3 model/test_xde_model.py
	python3 tests/gen_cases.py --check

# Workload port trace against the first passing RTL
ci-trace:
	python3 scripts/port_trace.py compare

# No control output unknown after reset, in four states
ci-xcheck:
	scripts/xcheck.sh

# Every run from random starts of xde, nine seeds of each start kind. The
# netlist runs take the placed netlist of ci-flow where it exists, else the
# final netlist.
.PHONY: ci-random-start
ci-random-start:
	NETLIST=$(firstword $(wildcard $(GP_NETLIST)) build/xde/views/xde.v) scripts/random_start.sh

# The way step of the misses run at two and three ways, and its failure
# when the bench is given the other way count
.PHONY: ci-eviction-ways
ci-eviction-ways:
	$(MAKE) --no-print-directory eviction-ways eviction-ways-bad

# Scan run of the testbench with the kit's cell models, and its failure
# with the models as shipped
.PHONY: ci-scan-run
ci-scan-run:
	$(MAKE) --no-print-directory scan-run-kit-models scan-run-kit-models-bad CHECK_DIR=build/checks_ci

# Alarm ECO bench on the patched sources. It builds in a folder of its own,
# so the ECO layout sources under build/eco stay as they are. The sub-make
# reads only the ECO make file, whether or not the Makefile includes it.
ECO_CI_BUILD := build/eco_tb/ci

.PHONY: ci-eco-bench
ci-eco-bench:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl eco-bench ECO_BUILD=$(ECO_CI_BUILD)
