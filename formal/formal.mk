# ===========================================================================
# formal.mk : equivalence proofs of surviving control mutants
# ===========================================================================

FORMAL_DIR   ?= $(or $(BUILD),build)/formal
FORMAL_LIMIT ?= 7200
FORMAL_UNITS := rtl/eq_pkg.sv rtl/sync_2ff.sv rtl/ahb_slave.sv rtl/core_regs.sv formal/access_pair.sv
FORMAL_TOOLS := formal/reset_state.py

.PHONY: formal formal-tap-write formal-held-address

formal: formal-tap-write formal-held-address

# ---------------------------------------------------------------------------
# Mutated copies
# ---------------------------------------------------------------------------

# $(call mutant,unit,sed edits,diff lines,output). The copy is renamed to
# unit_mutant. The diff line count, two of them from the rename, makes an
# edit that no longer matches the RTL fail instead of proving the unit
# against itself.
define mutant
	mkdir -p $(dir $(4))
	sed -e 's/^module $(1)\b/module $(1)_mutant/' $(2) rtl/$(1).sv > $(4)
	test $$(diff rtl/$(1).sv $(4) | grep -c '^[<>]') -eq $(3) \
	  || { echo "formal: FAIL: the edit of $(1) does not match the RTL"; exit 1; }
endef

# $(call reset_state,proof folder,variant). Each unit, mutated or not, is
# clocked once with its reset asserted and every other input unknown, and
# the bits that come out known become the start values of the proof.
RESET_DOMAINS := core_regs:clk:core_rst_n core_regs_mutant:clk:core_rst_n \
                 ahb_slave:hclk:hresetn ahb_slave_mutant:hclk:hresetn

define reset_state
	cd $(1) && for domain in $(RESET_DOMAINS); do \
	  set -- $$(echo $$domain | tr : ' '); \
	  yosys -q -l $(2)/reset_$$1.log -p "read_slang eq_pkg.sv sync_2ff.sv ahb_slave.sv core_regs.sv \
	    $(2)/ahb_slave_mutant.sv $(2)/core_regs_mutant.sv; prep -top $$1; \
	    sim -clock $$2 -resetn $$3 -rstlen 1 -n 1 -w; write_json $(2)/reset_$$1.json" || exit 1; \
	done
	python3 formal/reset_state.py $(1)/$(2)/reset_state.ys $(foreach domain,$(RESET_DOMAINS),$(1)/$(2)/reset_$(firstword $(subst :, ,$(domain))).json)
endef

# Each proof runs two tasks: proof, which must pass, and observable, a
# neighbouring mutant that the ports do show, which must fail.
define prove
	cd $(1) && TMPDIR=/tmp timeout $(FORMAL_LIMIT) sby -f $(2).sby \
	  || { echo "formal: FAIL: $(2)"; exit 1; }
endef

# ---------------------------------------------------------------------------
# Engine state after an FFE_TAPS write
# ---------------------------------------------------------------------------

TAP_WRITE := $(FORMAL_DIR)/tap_write_engine

formal-tap-write: $(FORMAL_UNITS) $(FORMAL_TOOLS) formal/tap_write_engine.sby
	rm -rf $(TAP_WRITE)
	mkdir -p $(TAP_WRITE)
	cp $(FORMAL_UNITS) formal/tap_write_engine.sby $(TAP_WRITE)/
	$(call mutant,ahb_slave,,2,$(TAP_WRITE)/proof/ahb_slave_mutant.sv)
	$(call mutant,core_regs,-e 's/^\( *\)end else if (hit_taps \&\& xfer_write) begin$$/&\n\1  engine   <= ENGINE_READ;/',3,$(TAP_WRITE)/proof/core_regs_mutant.sv)
	$(call mutant,ahb_slave,,2,$(TAP_WRITE)/observable/ahb_slave_mutant.sv)
	$(call mutant,core_regs,-e 's/^\( *\)engine  <= ENGINE_READ;$$/\1engine  <= ENGINE_IDLE;/',4,$(TAP_WRITE)/observable/core_regs_mutant.sv)
	$(call reset_state,$(TAP_WRITE),proof)
	$(call reset_state,$(TAP_WRITE),observable)
	$(call prove,$(TAP_WRITE),tap_write_engine)

# ---------------------------------------------------------------------------
# Held transfer address
# ---------------------------------------------------------------------------

HELD_ADDRESS := $(FORMAL_DIR)/held_address

formal-held-address: $(FORMAL_UNITS) $(FORMAL_TOOLS) formal/held_address.sby
	rm -rf $(HELD_ADDRESS)
	mkdir -p $(HELD_ADDRESS)
	cp $(FORMAL_UNITS) formal/held_address.sby $(HELD_ADDRESS)/
	$(call mutant,ahb_slave,-e '/^ *xfer_addr  <= access_addr;$$/d' -e 's/^\( *\)if (start) begin$$/\1xfer_addr  <= access_addr;\n&/',4,$(HELD_ADDRESS)/proof/ahb_slave_mutant.sv)
	$(call mutant,core_regs,,2,$(HELD_ADDRESS)/proof/core_regs_mutant.sv)
	$(call mutant,ahb_slave,-e '/^ *xfer_wdata <= ahb_hwdata;$$/d' -e 's/^\( *\)if (start) begin$$/\1xfer_wdata <= ahb_hwdata;\n&/',4,$(HELD_ADDRESS)/observable/ahb_slave_mutant.sv)
	$(call mutant,core_regs,,2,$(HELD_ADDRESS)/observable/core_regs_mutant.sv)
	$(call reset_state,$(HELD_ADDRESS),proof)
	$(call reset_state,$(HELD_ADDRESS),observable)
	$(call prove,$(HELD_ADDRESS),held_address)
