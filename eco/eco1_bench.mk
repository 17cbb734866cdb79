# ===========================================================================
# eco1_bench.mk : testbench, cases and mutants of ECO 1
# ===========================================================================

PYTHON      ?= python3
ECO1_SRC    ?= $(or $(BUILD),build)/eco1/src
ECO1_BENCH  := $(or $(BUILD),build)/eco1/bench
ECO1_DESIGN := eco/eco1/design.json

# The design files name the patched copies under build/, which move with BUILD
ECO1_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(f.replace('build/eco1/src/', '$(ECO1_SRC)/', 1) for f in json.load(open('$(ECO1_DESIGN)'))['files']))")
ECO1_SIM := $(ECO1_SRC)/sim/fakeram7_128x64.sv $(ECO1_SRC)/sim/fakeram7_64x21.sv $(ECO1_SRC)/sim/ICGx1_ASAP7_75t_L.sv
ECO1_TB  := $(ECO1_SRC)/tb/eq_slice_tb.sv

ECO1_RUNS   := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', '@') for a in json.load(open('$(ECO1_DESIGN)'))['bench']['plusargs']))")
LOCKED_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', '@') for a in json.load(open('design.json'))['bench']['plusargs']))")
ECO1_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('$(ECO1_DESIGN)'))['clocks'][0]['period_ns'])")

# Wall-clock limit of one run. The bench's own watchdog ends a hang first.
ECO1_RUN_LIMIT := 900

# The bench's initial process becomes one C++ function of about 60 MB, which
# takes about an hour to compile at Verilator's default -Os. Without
# optimization the build takes about four minutes and the runs about six
# times as long.
ECO1_CXX_OPT := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

.PHONY: eco1-bench eco1-locked-bench eco1-mutants eco1-cases eco1-cases-check

$(ECO1_SRC)/%:
	@echo "eco1: $@ is missing, run make -f eco/eco1.mk eco1-sources first"; exit 1

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# $(call eco1_runs,binary,runs,folder of tests/cases,log folder). Every run
# passes with BENCH PASS and no BENCH FAIL, like sign-off's bench check.
define eco1_runs
	@set -o pipefail; mkdir -p $(4); number=0; failed=0; \
	for run in $(2); do \
	  number=$$((number + 1)); \
	  log=$(abspath $(4))/run_$$number.log; \
	  echo "== $$run"; \
	  ( cd $(3) && timeout $(ECO1_RUN_LIMIT) $(abspath $(1)) $$(echo $$run | tr '@' ' ') +period_ns=$(ECO1_PERIOD) ) > $$log 2>&1; \
	  grep -E '^(FIGURE|BENCH)|busy reads 0' $$log | head -n 12; \
	  grep -q '^BENCH FAIL' $$log && failed=1; \
	  grep -q '^BENCH PASS' $$log || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "eco1: FAIL: see $(4)"; exit 1; }
endef

# ---------------------------------------------------------------------------
# Patched bench on the patched RTL
# ---------------------------------------------------------------------------

# The own build adds the checks that look inside the design, as the
# Makefile's bench target does
$(ECO1_BENCH)/patched/Veq_slice_tb: $(ECO1_RTL) $(ECO1_SIM) $(ECO1_TB)
	mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -j 4 --top-module eq_slice_tb \
	  -DBENCH_INTERNAL_CHECKS --Mdir $(dir $@) -o Veq_slice_tb -MAKEFLAGS "$(ECO1_CXX_OPT)" \
	  $(ECO1_RTL) $(ECO1_SIM) $(ECO1_TB) > $(dir $@)build.log 2>&1 \
	  || { tail -n 30 $(dir $@)build.log; exit 1; }

eco1-bench: $(ECO1_BENCH)/patched/Veq_slice_tb
	$(call eco1_runs,$<,$(ECO1_RUNS),.,$(ECO1_BENCH)/patched/runs)

# ---------------------------------------------------------------------------
# Locked 2.0 bench on the patched RTL
# ---------------------------------------------------------------------------

# The bench runs unchanged on the runs of design.json. ECO 1 maps 0x020, so
# the regs case of 2.0, which expects ERROR there, is replaced by that of
# tests/cases/eco1 in a copy of the case folder.
$(ECO1_BENCH)/locked/Veq_slice_tb: $(ECO1_RTL) $(ECO1_SIM) tb/eq_slice_tb.sv
	mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -j 4 --top-module eq_slice_tb \
	  -DBENCH_INTERNAL_CHECKS --Mdir $(dir $@) -o Veq_slice_tb -MAKEFLAGS "$(ECO1_CXX_OPT)" \
	  $(ECO1_RTL) $(ECO1_SIM) tb/eq_slice_tb.sv > $(dir $@)build.log 2>&1 \
	  || { tail -n 30 $(dir $@)build.log; exit 1; }

eco1-locked-bench: $(ECO1_BENCH)/locked/Veq_slice_tb
	rm -rf $(ECO1_BENCH)/locked/root
	mkdir -p $(ECO1_BENCH)/locked/root/tests
	cp -r tests/cases $(ECO1_BENCH)/locked/root/tests/
	cp tests/cases/eco1/regs.* $(ECO1_BENCH)/locked/root/tests/cases/
	$(call eco1_runs,$<,$(LOCKED_RUNS),$(ECO1_BENCH)/locked/root,$(ECO1_BENCH)/locked/runs)

# ---------------------------------------------------------------------------
# Cases of the patched model
# ---------------------------------------------------------------------------

eco1-cases: $(ECO1_SRC)/model/gen_cases.py
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --eco1 --out tests/cases/eco1

# The patched generator writes every case. Those of ECO 1 must match
# tests/cases/eco1, and every other one must match 2.0's tests/cases.
eco1-cases-check: $(ECO1_SRC)/model/gen_cases.py
	rm -rf $(ECO1_BENCH)/cases $(ECO1_BENCH)/cases_eco1 $(ECO1_BENCH)/cases_kept
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_BENCH)/cases
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --eco1 --out $(ECO1_BENCH)/cases_eco1
	diff -r tests/cases/eco1 $(ECO1_BENCH)/cases_eco1
	cp -r tests/cases $(ECO1_BENCH)/cases_kept
	cp tests/cases/eco1/* $(ECO1_BENCH)/cases_kept/
	rm -r $(ECO1_BENCH)/cases_kept/eco1
	diff -r $(ECO1_BENCH)/cases_kept $(ECO1_BENCH)/cases

# ---------------------------------------------------------------------------
# Mutants of the ECO logic
# ---------------------------------------------------------------------------

# Each mutant edits one line of a patched copy. The diff line count makes an
# edit that no longer matches fail instead of testing the unchanged RTL.
# Mutant builds leave out the checks that look inside the design, so only
# the ports catch a mutant.
ECO1_MUTANTS := $(ECO1_BENCH)/mutants

# Strobe decode, fabric side: another address, a short decode, the map
ECO1_EDIT_fabric_address   = "s/hit_abort   = ahb_haddr\[11:2\] == 10'h008;/hit_abort   = ahb_haddr[11:2] == 10'h009;/"
ECO1_EDIT_fabric_short     = "s/hit_abort   = ahb_haddr\[11:2\] == 10'h008;/hit_abort   = ahb_haddr[5:2] == 4'h8;/"
ECO1_EDIT_fabric_map       = "s/hit_regs | hit_abort | hit_levels/hit_regs | hit_levels/"

# Strobe decode, core side: the address of CTRL, a short decode
ECO1_EDIT_core_address     = "s/hit_abort   = xfer_addr == 10'h008;/hit_abort   = xfer_addr == 10'h000;/"
ECO1_EDIT_core_short       = "s/hit_abort   = xfer_addr == 10'h008;/hit_abort   = xfer_addr[5:2] == 4'h8;/"

# Refusal: ABORT refused while busy, refused always, and the strobe without
# the refusal term, which is the same logic because ABORT is never refused.
# A survivor in ECO1_EQUIVALENT is proved equivalent to its unit by Yosys.
ECO1_EDIT_refuse_busy      = "/end else if (hit_abort) begin/{n;s/refuse = 1'b0;/refuse = busy;/}"
ECO1_EDIT_refuse_always    = "/end else if (hit_abort) begin/{n;s/refuse = 1'b0;/refuse = 1'b1;/}"
ECO1_EDIT_strobe_unrefused = "s/assign abort = write_ok & hit_abort/assign abort = accept \& xfer_write \& hit_abort/"

# Qualification: the request in place of its accept, reads, data bit 0
ECO1_EDIT_strobe_request   = "s/assign abort = write_ok & hit_abort/assign abort = req_sync \& xfer_write \& hit_abort/"
ECO1_EDIT_strobe_read      = "s/assign abort = write_ok & hit_abort/assign abort = accept \& ~refuse \& hit_abort/"
ECO1_EDIT_strobe_bit1      = "s/hit_abort & xfer_wdata\[0\];/hit_abort \& xfer_wdata[1];/"
ECO1_EDIT_strobe_any_data  = "s/ & hit_abort & xfer_wdata\[0\];/ \& hit_abort;/"
ECO1_EDIT_read_value       = "/end else if (hit_abort) begin/{n;s/read_value = 32'd0;/read_value = {29'd0, profile, mode, run};/}"
ECO1_EDIT_strobe_unused    = "/u_framing (/,/);/s/(abort),/(1'b0),/"

# Block rules: next beat, open flag, abort count
ECO1_EDIT_next_beat        = "s/port_valid & ~port_start & block_live;/port_valid \& ~port_start \& block_open;/"
ECO1_EDIT_open_flag        = "s/block_open <= block_live;/block_open <= block_open;/"
ECO1_EDIT_live_flag        = "s/assign block_live = block_open & ~abort;/assign block_live = block_open;/"
ECO1_EDIT_count_start_only = "s/if ((start_beat || abort) && block_open) begin/if (start_beat \&\& block_open) begin/"
ECO1_EDIT_count_no_block   = "s/if ((start_beat || abort) && block_open) begin/if (start_beat || abort) begin/"
ECO1_EDIT_count_live       = "s/if ((start_beat || abort) && block_open) begin/if ((start_beat || abort) \&\& block_live) begin/"

# Mutant name, unit and diff line count
ECO1_MUTANT_LIST := fabric_address:ahb_slave:2 fabric_short:ahb_slave:2 fabric_map:ahb_slave:2 \
                    core_address:core_regs:2 core_short:core_regs:2 refuse_busy:core_regs:2 \
                    refuse_always:core_regs:2 strobe_unrefused:core_regs:2 strobe_request:core_regs:2 \
                    strobe_read:core_regs:2 strobe_bit1:core_regs:2 strobe_any_data:core_regs:2 \
                    read_value:core_regs:2 strobe_unused:eq_slice:2 next_beat:framing:2 open_flag:framing:2 \
                    live_flag:framing:2 count_start_only:framing:2 count_no_block:framing:2 count_live:framing:2
ECO1_MUTANT_NAMES := $(foreach mutant,$(ECO1_MUTANT_LIST),$(word 1,$(subst :, ,$(mutant))))
ECO1_EQUIVALENT   := strobe_unrefused

# $(call eco1_mutant,name,unit,diff lines). The runs of the ECO's design
# file go in order until one fails, which catches the mutant.
define eco1_mutant
eco1-mutant-$(1): $(ECO1_RTL) $(ECO1_SIM) $(ECO1_TB)
	rm -rf $(ECO1_MUTANTS)/$(1)
	mkdir -p $(ECO1_MUTANTS)/$(1)/rtl
	cp $(ECO1_RTL) $(ECO1_MUTANTS)/$(1)/rtl/
	sed -e $$(ECO1_EDIT_$(1)) $(ECO1_SRC)/rtl/$(2).sv > $(ECO1_MUTANTS)/$(1)/rtl/$(2).sv
	test $$$$(diff $(ECO1_SRC)/rtl/$(2).sv $(ECO1_MUTANTS)/$(1)/rtl/$(2).sv | grep -c '^[<>]') -eq $(3) \
	  || { echo "eco1: FAIL: the edit of mutant $(1) does not match the RTL"; exit 1; }
	verilator --binary --timing -Wno-fatal -j 4 --top-module eq_slice_tb \
	  --Mdir $(ECO1_MUTANTS)/$(1)/obj -o Veq_slice_tb -MAKEFLAGS "$(ECO1_CXX_OPT)" \
	  $(addprefix $(ECO1_MUTANTS)/$(1)/rtl/,$(notdir $(ECO1_RTL))) $(ECO1_SIM) $(ECO1_TB) \
	  > $(ECO1_MUTANTS)/$(1)/build.log 2>&1 || { tail -n 30 $(ECO1_MUTANTS)/$(1)/build.log; exit 1; }
	@verdict=survived; number=0; \
	for run in $(ECO1_RUNS); do \
	  number=$$$$((number + 1)); \
	  log=$(ECO1_MUTANTS)/$(1)/run_$$$$number.log; \
	  timeout $(ECO1_RUN_LIMIT) $(ECO1_MUTANTS)/$(1)/obj/Veq_slice_tb $$$$(echo $$$$run | tr '@' ' ') \
	    +period_ns=$(ECO1_PERIOD) > $$$$log 2>&1; \
	  if [ $$$$? -eq 124 ]; then verdict="caught, run $$$$number hung"; break; fi; \
	  if grep -q '^BENCH FAIL' $$$$log || ! grep -q '^BENCH PASS' $$$$log; then \
	    verdict="caught, run $$$$number: $$$$(grep -m 1 '^BENCH FAIL' $$$$log | cut -c 12-100)"; break; \
	  fi; \
	done; \
	if [ "$$$$verdict" = survived ] && echo " $(ECO1_EQUIVALENT) " | grep -q " $(1) "; then \
	  sed -e 's/^module $(2)\b/module $(2)_mutant/' $(ECO1_MUTANTS)/$(1)/rtl/$(2).sv > $(ECO1_MUTANTS)/$(1)/$(2)_mutant.sv; \
	  yosys -l $(ECO1_MUTANTS)/$(1)/equiv.log -q -p "read_slang $(ECO1_SRC)/rtl/eq_pkg.sv $(ECO1_SRC)/rtl/sync_2ff.sv \
	    $(ECO1_SRC)/rtl/$(2).sv $(ECO1_MUTANTS)/$(1)/$(2)_mutant.sv --top $(2) --top $(2)_mutant; proc; memory; opt_clean; \
	    equiv_make $(2) $(2)_mutant equiv; hierarchy -top equiv; flatten; equiv_simple -seq 2; equiv_induct; \
	    equiv_status -assert" > /dev/null 2>&1 && verdict="equivalent, proved by Yosys"; \
	fi; \
	echo "$$$$verdict" > $(ECO1_MUTANTS)/$(1)/verdict; \
	echo "eco1 mutant $(1): $$$$verdict"
endef

$(foreach mutant,$(ECO1_MUTANT_LIST),$(eval $(call eco1_mutant,$(word 1,$(subst :, ,$(mutant))),$(word 2,$(subst :, ,$(mutant))),$(word 3,$(subst :, ,$(mutant))))))

.PHONY: $(addprefix eco1-mutant-,$(ECO1_MUTANT_NAMES))

# Run with make -j 4, which builds four mutants at a time. A survivor fails
# the target after the table.
eco1-mutants: $(addprefix eco1-mutant-,$(ECO1_MUTANT_NAMES))
	@printf '%-18s %s\n' mutant verdict
	@survivors=0; for name in $(ECO1_MUTANT_NAMES); do \
	  verdict=$$(cat $(ECO1_MUTANTS)/$$name/verdict); \
	  printf '%-18s %s\n' $$name "$$verdict"; \
	  case "$$verdict" in caught*|equivalent*) ;; *) survivors=$$((survivors + 1)) ;; esac; \
	done; \
	test $$survivors -eq 0 || { echo "eco1-mutants: $$survivors of $(words $(ECO1_MUTANT_NAMES)) survived"; exit 1; }
