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

# $(call reset_state,proof folder,variant). The registers with a reset start
# at their reset value. The script names them as the proof elaborates them,
# so it is written from the same sources.
define reset_state
	cd $(1) && yosys -q -l $(2)/reset_state.log -p "read_slang --no-implicit-memories \
	  eq_pkg.sv sync_2ff.sv ahb_slave.sv core_regs.sv $(2)/ahb_slave_mutant.sv $(2)/core_regs_mutant.sv; \
	  read_verilog -formal -sv access_pair.sv; prep -top access_pair; opt_dff; write_json $(2)/reset_state.json"
	python3 formal/reset_state.py $(1)/$(2)/reset_state.json $(1)/$(2)/reset_state.ys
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
