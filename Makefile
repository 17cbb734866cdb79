# ===========================================================================
# Makefile : eq_slice model, bench, flow and sign-off
# ===========================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
BUILD      := build
SIGNOFF    := signoff
CONFIG     := signoff/eq_slice.toml
RTL        := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', '@') for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: all ci model cases-check bench signoff-ci early floorplan-check signoff clean

all: ci

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/check_payload.py

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# ---------------------------------------------------------------------------
# Testbench on the RTL (own quick runs; sign-off runs the same bench)
# ---------------------------------------------------------------------------

$(BUILD)/bench/Veq_slice_tb: $(RTL) sim/*.sv tb/*.sv
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -Wno-fatal -j 4 --top-module eq_slice_tb \
	  --Mdir $(BUILD)/bench -o Veq_slice_tb \
	  $(RTL) sim/*.sv tb/*.sv

bench: $(BUILD)/bench/Veq_slice_tb
	@for run in $(BENCH_RUNS); do \
	  echo "== $$run"; \
	  $(BUILD)/bench/Veq_slice_tb $$(echo $$run | tr '@' ' ') +period_ns=1.25 | grep -E '^(FIGURE|BENCH)'; \
	done

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

-include flow/flow.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci

ci: model cases-check signoff-ci

clean:
	rm -rf $(BUILD)/bench $(BUILD)/cases $(BUILD)/signoff
