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
# Runs that name no period take the first clock's, added last as sign-off does
BENCH_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: all ci ci-flow signoff signoff-eq_slice signoff-ci-eco1 feed-points feed-points-check model cases-check bench signoff-ci early views-keep pin-table spare-table doc-image clean

all: ci

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/check_payload.py

# The cases of ECO 1 in tests/cases/eco1 come from the patched model and
# are checked by eco1-cases-check
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -x eco1 tests/cases $(BUILD)/cases

# ---------------------------------------------------------------------------
# Testbench on the RTL (own quick runs; sign-off runs the same bench)
# ---------------------------------------------------------------------------

# The own build adds the checks that look inside the design, which the
# sign-off command's bench check does not allow
$(BUILD)/bench/Veq_slice_tb: $(RTL) sim/*.sv tb/*.sv
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -Wno-fatal -j 4 --top-module eq_slice_tb \
	  -DBENCH_INTERNAL_CHECKS --Mdir $(BUILD)/bench -o Veq_slice_tb \
	  $(RTL) sim/*.sv tb/*.sv

bench: $(BUILD)/bench/Veq_slice_tb
	@set -o pipefail; for run in $(BENCH_RUNS); do \
	  echo "== $$run"; \
	  $(BUILD)/bench/Veq_slice_tb $$(echo $$run | tr '@' ' ') +period_ns=$(BENCH_PERIOD) > $(BUILD)/bench/run.log 2>&1; \
	  grep -E '^(FIGURE|BENCH)' $(BUILD)/bench/run.log; \
	  grep -q '^BENCH PASS' $(BUILD)/bench/run.log || { echo "bench: FAIL: $$run"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

-include flow/flow.mk

# ---------------------------------------------------------------------------
# Own checks on netlists: scan shift, four-state start
# ---------------------------------------------------------------------------

include scripts/checks.mk

# ---------------------------------------------------------------------------
# Proofs of surviving control mutants (about an hour, outside CI)
# ---------------------------------------------------------------------------

include formal/formal.mk

# ---------------------------------------------------------------------------
# ECO 1 on release 2.0
# ---------------------------------------------------------------------------

include eco/eco1.mk
include eco/eco1_bench.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Function checks on the RTL, then the flow through global placement with
# the early run and the floorplan check, side by side
signoff-ci:
	$(SIGNOFF) run $(CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

early: flow-gp
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early

ci-flow: flow-gp
	$(MAKE) floorplan-check FLOW_PLACED=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) early

# ECO 1's patched sources, its generated cases and its lock, design and
# bench checks
signoff-ci-eco1:
	$(MAKE) eco1-sources
	$(MAKE) eco1-cases-check
	$(SIGNOFF) run $(ECO1_CONFIG) -j 4 --only lock,design,bench --out $(BUILD)/signoff/ci_eco1

ci: model cases-check
	$(MAKE) -j 4 signoff-ci ci-flow bench signoff-ci-eco1

# Whole run from a clean checkout: flow to GDS, the ECO stage, the own
# checks, the views and sign-off. The ECO variant holds the final layout,
# also when the stage passes the flow's result through unchanged.
FLOW_FINAL = $(ECO_RESULTS)/6_final.odb

# Supply feed points of the ir check, from the grid of the final database.
# The committed table must match the layout, so the check rewrites it into
# build/ and compares.
FEED_POINTS := signoff/eq_slice.feed.toml

feed-points:
	EQ_DB=$(FLOW_FINAL) EQ_OUT=$(FEED_POINTS) openroad -exit -no_init scripts/feed_points.tcl

FEED_CHECK_DIR ?= $(BUILD)/checks

feed-points-check:
	mkdir -p $(FEED_CHECK_DIR)
	EQ_DB=$(FLOW_FINAL) EQ_OUT=$(FEED_CHECK_DIR)/feed.toml openroad -exit -no_init scripts/feed_points.tcl
	diff $(FEED_POINTS) $(FEED_CHECK_DIR)/feed.toml

# The proofs take up to an hour each on one thread (28 and 59 minutes in
# run R27) and the bench's build about ten minutes, so they run beside the
# flow, whose thread count is pinned. The patched RTL of ECO 1 is
# synthesized beside them too. Once release 2.0's database is final, its
# checks and sign-off run beside the ECO, its checks and its sign-off.
signoff: model cases-check
	$(MAKE) -j 5 bench flow-final formal eco1-synth
	$(MAKE) flow-eco
	$(MAKE) -j 2 signoff-eq_slice eco1

signoff-eq_slice:
	$(MAKE) floorplan-check FLOW_PLACED=$(FLOW_FINAL)
	EQ_DB=$(FLOW_FINAL) EQ_SPEF=$(ECO_RESULTS)/6_final.spef EQ_LOOP_MET=1 openroad -exit -no_init scripts/report_loop.tcl
	EQ_DB=$(FLOW_FINAL) EQ_SPEF=$(ECO_RESULTS)/6_final.spef openroad -exit -no_init scripts/report_clocks.tcl
	EQ_DB=$(FLOW_FINAL) EQ_MODE=func openroad -exit -no_init scripts/report_exceptions.tcl
	EQ_DB=$(FLOW_FINAL) EQ_MODE=shift openroad -exit -no_init scripts/report_exceptions.tcl
	$(MAKE) scan-shift CHECKS_DB=$(FLOW_FINAL)
	$(MAKE) xcheck
	$(MAKE) feed-points-check
	$(MAKE) views VIEWS_SOURCE=$(ECO_RESULTS)
	$(MAKE) views-check
	$(SIGNOFF) run $(CONFIG) -j 6 --out $(BUILD)/signoff/eq_slice
	$(SIGNOFF) run $(CONFIG) -j 6 --release --out $(BUILD)/signoff/release

clean:
	rm -rf $(BUILD)/bench $(BUILD)/cases $(BUILD)/signoff $(BUILD)/formal

# ---------------------------------------------------------------------------
# Views kept in the repository
# ---------------------------------------------------------------------------

# The abstract and the timing models of the last make views. Sign-off's
# rebuilt check compares them with the ones that each run builds.
KEPT_VIEWS = eq_slice.lef eq_slice_ss.lib eq_slice_ss_early.lib eq_slice_ff.lib eq_slice_ff_early.lib

views-keep:
	mkdir -p views
	cp $(addprefix $(BUILD)/views/,$(KEPT_VIEWS)) views/

# Pin table of the integration notes, from the kept abstract
pin-table:
	$(PYTHON) scripts/pin_table.py --lef views/eq_slice.lef --out doc/integration_pins.rst

# Spare cell list of the integration notes, from the final database
spare-table:
	EQ_DB=$(FLOW_FINAL) EQ_OUT=doc/integration_spares.rst openroad -exit -no_init scripts/spare_table.tcl

# ---------------------------------------------------------------------------
# Layout picture for the README
# ---------------------------------------------------------------------------

# Cells coloured by unit, with the memories, keep-out and pin groups
doc-image:
	EQ_DB=$(FLOW_FINAL) EQ_OUT=doc/img/eq_slice_units.png \
	  openroad -python -exit -no_init -threads 4 flow/scripts/unit_image.py
