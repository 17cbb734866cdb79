# ===========================================================================
# eco1.mk : ECO 1 on release 2.0, sources, layout, checks and sign-off
# ===========================================================================

ECO1_PATCHES := eco/eco1
ECO1_SRC     := $(or $(BUILD),build)/eco1/src
ECO1_CONFIG  := signoff/eq_slice_eco1.toml
ECO1_CHECKS  := $(or $(BUILD),build)/eco1/checks

ECO1_SYNTH_VARIANT = eco1_synth
ECO1_VARIANT       = eco1
ECO1_RESULTS       = $(FLOW_WORK)/results/asap7/eq_slice/$(ECO1_VARIANT)
ECO1_FINAL         = $(ECO1_RESULTS)/6_final.odb
ECO1_OBJECTS       = $(FLOW_WORK)/objects/asap7/eq_slice/$(ECO1_VARIANT)
ECO1_ORFS          = $(ORFS) FLOW_VARIANT=$(ECO1_VARIANT)

# The ECO starts from release 2.0's final database as run R22 built it
ECO1_START     = $(ECO_RESULTS)/6_final.odb
ECO1_START_MD5 = b1e27c86671e58f74e4fcd3ed2f1258a

.PHONY: eco1-sources eco1-start-check eco1-synth flow-eco1 eco1-checks eco1-views eco1-views-keep eco1-signoff eco1 eco1-spare-table

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# rtl/, model/, tb/ and sim/ of release 2.0 are copied and patched. The copy
# is made anew each time, so a patch that no longer applies fails here.
eco1-sources:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb sim tests $(ECO1_SRC)/
	for part in rtl model tb; do \
	  test ! -f $(ECO1_PATCHES)/$$part.patch || \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $(ECO1_PATCHES)/$$part.patch || exit 1; \
	done

# ---------------------------------------------------------------------------
# Start database and resynthesis
# ---------------------------------------------------------------------------

eco1-start-check:
	test -s $(ECO1_START) || { echo "eco1-start-check: FAIL: no $(ECO1_START)"; exit 1; }
	@sum=$$(md5sum < $(ECO1_START) | cut -d' ' -f1); \
	if test "$$sum" = "$(ECO1_START_MD5)"; then \
	  echo "eco1-start-check: PASS, the rebuilt 2.0 database is R22's ($$sum)"; \
	else \
	  echo "eco1-start-check: FAIL, the rebuilt 2.0 database has md5 $$sum, R22's is $(ECO1_START_MD5)"; exit 1; \
	fi

# The patched RTL through the flow's own synthesis, as equivalence's
# reference for the ECO netlist. The package comes first, as for 2.0. The
# file list is taken when the recipe runs, since the copies do not exist
# when make reads this file, and with absolute paths, since the flow runs in
# its own folder.
eco1-synth: eco1-sources
	rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/eq_slice/$(ECO1_SYNTH_VARIANT))
	rtl=$$(cd $(ECO1_SRC)/rtl && pwd); \
	$(ORFS) FLOW_VARIANT=$(ECO1_SYNTH_VARIANT) \
	  VERILOG_FILES="$$rtl/eq_pkg.sv $$(ls $$rtl/*.sv | grep -v '/eq_pkg.sv$$' | sort | tr '\n' ' ')" synth

# ---------------------------------------------------------------------------
# ECO layout
# ---------------------------------------------------------------------------

# The patch stage takes spare gates into the 2.0 database and unroutes the
# nets whose pins changed. The routing stage routes them alone in a scratch
# copy, and the splice stage copies those routes back, so that no other wire
# moves. The corner stage then extends the line ends of those routes that
# meet a held line end corner to corner. The flow's final report and GDS
# steps complete the database.
define eco1_step
	EQ_ECO_SOURCE=$(ECO_RESULTS) $(ECO1_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=7_$(1)$(2)
endef

flow-eco1: eco1-start-check
	rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/eq_slice/$(ECO1_VARIANT))
	mkdir -p $(ECO1_RESULTS)
	$(call eco1_step,eco1)
	$(call eco1_step,eco1_route)
	$(call eco1_step,eco1_splice)
	$(call eco1_step,eco1_corners)
	$(call eco1_step,eco1_corners_check)
	$(ECO1_ORFS) do-6_report do-gds
	for suffix in odb gds spef v; do \
	  test -s $(ECO1_RESULTS)/6_final.$$suffix || { echo "flow-eco1: no 6_final.$$suffix in $(ECO1_RESULTS)"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Own checks on the ECO database
# ---------------------------------------------------------------------------

# The same scripts as for 2.0, on the ECO's database and the patched RTL.
# The loop report of both databases must agree, since the ECO leaves the
# state metric loop alone.
eco1-checks:
	mkdir -p $(ECO1_CHECKS)
	$(MAKE) floorplan-check FLOW_PLACED=$(ECO1_FINAL)
	EQ_DB=$(ECO1_START) EQ_SPEF=$(ECO_RESULTS)/6_final.spef EQ_LOOP_MET=1 openroad -exit -no_init scripts/report_loop.tcl \
	  | tee $(ECO1_CHECKS)/loop_start.log
	EQ_DB=$(ECO1_FINAL) EQ_SPEF=$(ECO1_RESULTS)/6_final.spef EQ_LOOP_MET=1 openroad -exit -no_init scripts/report_loop.tcl \
	  | tee $(ECO1_CHECKS)/loop_eco1.log
	diff <(grep '^report_loop:' $(ECO1_CHECKS)/loop_start.log) <(grep '^report_loop:' $(ECO1_CHECKS)/loop_eco1.log) \
	  || { echo "eco1-checks: FAIL: the loop report differs from 2.0's"; exit 1; }
	EQ_DB=$(ECO1_FINAL) EQ_SPEF=$(ECO1_RESULTS)/6_final.spef openroad -exit -no_init scripts/report_clocks.tcl
	EQ_DB=$(ECO1_FINAL) EQ_MODE=func openroad -exit -no_init scripts/report_exceptions.tcl
	EQ_DB=$(ECO1_FINAL) EQ_MODE=shift openroad -exit -no_init scripts/report_exceptions.tcl
	$(MAKE) scan-shift CHECKS_DB=$(ECO1_FINAL) SCAN_DIR=$(ECO1_CHECKS)/scan
	$(MAKE) xcheck XCHECK_ROOT=$(ECO1_SRC) XCHECK_DIR=$(ECO1_CHECKS)/xcheck
	$(MAKE) feed-points-check FLOW_FINAL=$(ECO1_FINAL) FEED_CHECK_DIR=$(ECO1_CHECKS)
	$(PYTHON_EXE) scripts/changed_layers.py --start $(ECO_RESULTS)/6_final.gds --final $(ECO1_RESULTS)/6_final.gds \
	  --top eq_slice --keep V5,M6,V6,M7,V7,M8,V8,M9 --out $(ECO1_CHECKS)/changed_layers.txt

# ---------------------------------------------------------------------------
# Views of release 2.1
# ---------------------------------------------------------------------------

ECO1_VIEWS = $(or $(BUILD),build)/views_eco1

eco1-views:
	$(MAKE) views VIEWS_SOURCE=$(ECO1_RESULTS) VIEWS_DIR=$(abspath $(ECO1_VIEWS))
	$(MAKE) views-check VIEWS_DIR=$(abspath $(ECO1_VIEWS))

eco1-views-keep:
	mkdir -p views/eco1
	cp $(addprefix $(ECO1_VIEWS)/,$(KEPT_VIEWS)) views/eco1/

# ---------------------------------------------------------------------------
# Sign-off of the ECO level
# ---------------------------------------------------------------------------

eco1-signoff:
	$(SIGNOFF) run $(ECO1_CONFIG) -j 6 --out $(BUILD)/signoff/eq_slice_eco1
	$(SIGNOFF) run $(ECO1_CONFIG) -j 6 --release --out $(BUILD)/signoff/eco1_release

# Every step of ECO 1 once release 2.0's final database exists and the
# patched RTL is synthesized
eco1:
	$(MAKE) flow-eco1
	$(MAKE) eco1-checks
	$(MAKE) eco1-cases-check
	$(MAKE) eco1-views
	$(MAKE) eco1-signoff

# Spare cell list of the integration notes, after the ECO
eco1-spare-table:
	EQ_DB=$(ECO1_FINAL) EQ_OUT=doc/integration_spares.rst openroad -exit -no_init scripts/spare_table.tcl
