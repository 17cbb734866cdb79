# ===========================================================================
# checks.mk : scan shift and four-state reset checks
# ===========================================================================

SHELL         := /bin/bash
CHECKS_DIR    ?= build/checks
CHECKS_PYTHON ?= $(or $(PYTHON),python3)
CHECKS_LIMIT  ?= 300
CHECKS_BUILD  ?= 1200

.PHONY: scan-shift scan-trace scan-sim xcheck

# ===========================================================================
# Scan shift through every chain
# ===========================================================================

CHECKS_DB ?= $(lastword $(wildcard build/flow/results/asap7/eq_slice/base/3_place.odb \
                                   build/flow/results/asap7/eq_slice/base/4_cts.odb))
SCAN_DIR  ?= $(CHECKS_DIR)/scan
SCAN_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*
SCAN_RAMS  = fakeram7_128x64 fakeram7_64x21

scan-trace:
	test -n "$(CHECKS_DB)" || { echo "scan_shift: FAIL: no placed database"; exit 1; }
	mkdir -p $(SCAN_DIR)
	EQ_DB=$(CHECKS_DB) EQ_OUT=$(SCAN_DIR) timeout $(CHECKS_LIMIT) \
	  openroad -exit -no_init -threads 4 scripts/scan_shift.tcl

# The netlist's own models stand in for the macros. Verilator's build log
# is long, so only its tail is shown on a failure. The build of the netlist
# took over 300 s on a loaded machine (run R27), so it has a limit of its
# own.
define scan_simulate
	test -s $(SCAN_DIR)/eq_slice.v || { echo "scan_shift: FAIL: no netlist in $(SCAN_DIR)"; exit 1; }
	$(CHECKS_PYTHON) scripts/scan_models.py --netlist $(SCAN_DIR)/eq_slice.v \
	  --out $(SCAN_DIR)/cells.sv --skip $(SCAN_RAMS) --liberty '$(SCAN_LIBS)'
	rm -rf $(SCAN_DIR)/obj
	timeout $(CHECKS_BUILD) verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module scan_shift_tb --Mdir $(SCAN_DIR)/obj -o Vscan_shift_tb \
	  $(SCAN_DIR)/cells.sv $(addprefix sim/,$(addsuffix .sv,$(SCAN_RAMS))) \
	  $(SCAN_DIR)/eq_slice.v scripts/scan_shift_tb.sv > $(SCAN_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/verilator.log; echo "scan_shift: FAIL: netlist did not build"; exit 1; }
	set -o pipefail; timeout $(CHECKS_LIMIT) $(SCAN_DIR)/obj/Vscan_shift_tb \
	  +chains=$(SCAN_DIR)/chains.memh | tee $(SCAN_DIR)/scan_shift.log
	grep -q '^scan_shift: PASS' $(SCAN_DIR)/scan_shift.log
endef

scan-shift: scan-trace
	$(scan_simulate)

scan-sim:
	$(scan_simulate)

# ===========================================================================
# Four-state run from power-up
# ===========================================================================

XCHECK_ROOT ?= .
XCHECK_DIR  ?= $(CHECKS_DIR)/xcheck
# Power-up with both resets released together, and each one first
XCHECK_ORDERS = together core_first fabric_first
XCHECK_RTL   = $(addprefix $(XCHECK_ROOT)/,$(shell $(CHECKS_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

xcheck:
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s xcheck_tb \
	  $(XCHECK_RTL) $(XCHECK_ROOT)/sim/*.sv scripts/xcheck_tb.sv > $(XCHECK_DIR)/iverilog.log 2>&1 \
	  || { cat $(XCHECK_DIR)/iverilog.log; echo "xcheck: FAIL: iverilog could not compile the RTL"; exit 1; }
	cat $(XCHECK_DIR)/iverilog.log
	for order in $(XCHECK_ORDERS); do \
	  set -o pipefail; timeout $(CHECKS_LIMIT) vvp -n $(XCHECK_DIR)/xcheck.vvp +order=$$order | tee $(XCHECK_DIR)/xcheck_$$order.log || exit 1; \
	  grep -q '^xcheck: PASS' $(XCHECK_DIR)/xcheck_$$order.log || exit 1; \
	done
