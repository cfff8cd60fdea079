# ===========================================================================
# model.mk : Murphi protocol models, make model
# ===========================================================================

MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/murphi
MODEL_VARIANT ?= 0
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# ---------------------------------------------------------------------------
# Runs and their sizes
# ---------------------------------------------------------------------------

MODEL_RUNS := fetch tag_cache tag_cache_3way tag_cache_serial

fetch_source               := fetch
fetch_constants            :=
tag_cache_source           := tag_cache
tag_cache_constants        :=
tag_cache_3way_source      := tag_cache
tag_cache_3way_constants   := WAYS=3 GROUPS=4 CLIENTS=2
tag_cache_serial_source    := tag_cache
tag_cache_serial_constants := SERIAL=true

# ---------------------------------------------------------------------------
# Generate, compile and check
# ---------------------------------------------------------------------------

.PHONY: model $(MODEL_RUNS:%=model-%)

model: $(MODEL_RUNS:%=model-%)

# MODEL_VARIANT other than 0 selects a broken rule, and the run must then fail.
$(MODEL_RUNS:%=model-%): model-%:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	cp $(MODEL_SOURCE)/$($*_source).m $(MODEL_BUILD)/$*.m
	@for setting in VARIANT=$(MODEL_VARIANT) $($*_constants); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *:\) *[^;]*;/\1 $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name *: $$value;" $(MODEL_BUILD)/$*.m \
	    || { echo "model: constant $$name not found in $($*_source).m"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  -o $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model: $* passed, $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
