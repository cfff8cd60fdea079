# ==========================================================================
# ci.mk : continuous-integration and check targets
# ==========================================================================

SIGNOFF_CONFIG ?= signoff/xde.toml
CI_OUT         := build/signoff

.PHONY: ci ci-function ci-model ci-trace ci-xcheck

# --------------------------------------------------------------------------
# CI sequence
# --------------------------------------------------------------------------

ci: ci-function ci-model ci-trace ci-xcheck ci-random-start ci-eco-bench ci-flow equivalence signoff-early
	@echo "CI PASS"

# Lock, design, bench, coverage and mutants of the sign-off command
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function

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

# Every run from a random start of xde, assertions on
.PHONY: ci-random-start
ci-random-start:
	scripts/random_start.sh

# Alarm ECO bench on the patched sources. It builds in a folder of its own,
# so the ECO layout sources under build/eco stay as they are. The sub-make
# reads only the ECO make file, whether or not the Makefile includes it.
ECO_CI_BUILD := build/eco_tb/ci

.PHONY: ci-eco-bench
ci-eco-bench:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl eco-bench ECO_BUILD=$(ECO_CI_BUILD)
