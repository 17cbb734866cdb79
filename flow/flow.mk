# ===========================================================================
# flow.mk : ORFS stages of the equalizer slice
# ===========================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_ARGS    ?=
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/eq_slice/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/eq_slice/$(FLOW_VARIANT)

# How the flow is called. Its settings are an input of every stage, so they
# stand in a file of their own.
include $(FLOW_ROOT)/flow/orfs.mk

OPENROAD_BATCH = openroad -exit -no_init -threads 4
PYTHON_EXE    ?= python3

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-cts flow-grt flow-route flow-final
.PHONY: floorplan-check flow-image flow-clean

# ===========================================================================
# Stages
# ===========================================================================

# Results whose inputs are unchanged in content are kept, whatever their
# dates, and each stage is stamped once it has ended
STAGE_STAMPS = $(FLOW_ROOT)/flow/scripts/stage_stamps.sh
FLOW_STAMPS  = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
STAGE_KEEP   = $(STAGE_STAMPS) keep $(FLOW_ROOT) $(FLOW_RESULTS) $(FLOW_STAMPS)
STAGE_RECORD = $(STAGE_STAMPS) record $(FLOW_ROOT) $(FLOW_RESULTS) $(FLOW_STAMPS)

flow-synth:
	$(STAGE_KEEP)
	$(ORFS) synth
	$(STAGE_RECORD)

flow-floorplan:
	$(STAGE_KEEP)
	$(ORFS) floorplan
	$(STAGE_RECORD)

# CI stops after global placement. The flow's checks of the constraints,
# memories and supplies have run by then, and the chains are stitched.
flow-gp:
	$(STAGE_KEEP)
	$(ORFS) 3_3_place_gp
	$(STAGE_RECORD)

flow-place:
	$(STAGE_KEEP)
	$(ORFS) place
	$(STAGE_RECORD)

flow-cts:
	$(STAGE_KEEP)
	$(ORFS) cts
	$(STAGE_RECORD)

flow-grt:
	$(STAGE_KEEP)
	$(ORFS) grt
	$(STAGE_RECORD)

flow-route:
	$(STAGE_KEEP)
	$(ORFS) route
	$(STAGE_RECORD)

flow-final:
	$(STAGE_KEEP)
	$(ORFS) finish
	$(STAGE_RECORD)

# ===========================================================================
# Checks and pictures
# ===========================================================================

FLOW_PLACED ?= $(lastword $(wildcard $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_place.odb))

floorplan-check:
	test -n "$(FLOW_PLACED)" || { echo "floorplan-check: no placed database in $(FLOW_RESULTS)"; exit 1; }
	EQ_DB=$(FLOW_PLACED) EQ_ROOT=$(FLOW_ROOT) $(OPENROAD_BATCH) $(FLOW_ROOT)/scripts/check_floorplan.tcl

FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
              asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
              asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
              fakeram7_128x64.lef fakeram7_64x21.lef)

flow-image:
	test -n "$(FLOW_PLACED)" || { echo "flow-image: no placed database in $(FLOW_RESULTS)"; exit 1; }
	EQ_DB=$(FLOW_PLACED) EQ_DEF=$(FLOW_REPORTS)/placed.def $(OPENROAD_BATCH) $(FLOW_ROOT)/flow/scripts/layout_image.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/scripts/layout_image.py $(FLOW_REPORTS)/placed.def $(FLOW_REPORTS)/placed.png $(FLOW_LEFS)

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/eq_slice/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/logs/asap7/eq_slice/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/reports/asap7/eq_slice/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/objects/asap7/eq_slice/$(FLOW_VARIANT)

# ===========================================================================
# Hand-off views
# ===========================================================================

VIEWS_DIR    ?= $(FLOW_ROOT)/build/views
VIEWS_SOURCE ?= $(FLOW_RESULTS)
VIEWS_DB     ?= $(VIEWS_SOURCE)/6_final.odb
VIEWS_GDS    ?= $(VIEWS_SOURCE)/6_final.gds
VIEWS_SPEF   ?= $(VIEWS_SOURCE)/6_final.spef
VIEWS_SDC    ?= $(FLOW_ROOT)/constraints/eq_slice.sdc
VIEWS_FILES   = eq_slice.gds eq_slice.lef eq_slice.v eq_slice.pg.v \
                eq_slice_ss.lib eq_slice_ss_early.lib eq_slice_ff.lib eq_slice_ff_early.lib \
                eq_slice_ss.spef eq_slice_ff.spef eq_slice_func.sdc eq_slice_shift.sdc

# Corner libraries and other values as the flow's settings give them
flow_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

VIEWS_SESSION = EQ_DB=$(VIEWS_DB) EQ_SPEF=$(VIEWS_SPEF) EQ_SDC=$(VIEWS_SDC) EQ_VIEWS_DIR=$(VIEWS_DIR) \
                $(OPENROAD_BATCH) $(FLOW_ROOT)/flow/scripts/write_views.tcl

# Each timing model is written in a session with only its own corner loaded.
# With both corners in one session, the fast model took the slow corner's
# clock-to-output delays. The same session writes the early model of its
# corner, since write_timing_model gives the late clock-to-output only. The
# constraints of each mode are written as read on the layout at the slow
# corner, as in sign-off.
#
# ASAP7 has one set of extraction rules, so the SS and FF parasitics are the
# same extraction, written under both corner names.
define views_session
	@start=$$SECONDS; echo "views: $(1) ..."; \
	EQ_VIEW=$(1) EQ_LIBS='$(2)' $(VIEWS_SESSION) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/$(1).log; echo "views: FAIL: $(1) session, log in $(VIEWS_DIR)/logs/$(1).log"; exit 1; }; \
	echo "views: $(1) done in $$((SECONDS - start)) s"
endef

.PHONY: views views-check
views:
	@for file in $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_SPEF) $(VIEWS_SDC); do \
	  test -s $$file || { echo "views: FAIL: $$file is missing or empty"; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR)/logs
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	cp $(VIEWS_GDS) $(VIEWS_DIR)/eq_slice.gds
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/eq_slice_ss.spef
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/eq_slice_ff.spef
	$(call views_session,abstract,$(call flow_setting,SLOW_LIB_FILES))
	$(call views_session,shift,$(call flow_setting,SLOW_LIB_FILES))
	$(call views_session,ss,$(call flow_setting,SLOW_LIB_FILES))
	$(call views_session,ff,$(call flow_setting,FAST_LIB_FILES))
	@for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views: FAIL: $$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)"

# Each view read back by the tool that consumes it. Every step keeps its
# output in logs/ and prints only its findings, and all steps run before the
# target fails, so that one report shows every fault.
VIEWS_CHECK      = EQ_VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -exit -threads 4 $(FLOW_ROOT)/scripts/check_views_timing.tcl
VIEWS_CHECK_FAIL = $(VIEWS_DIR)/logs/check_failed

define views_check_step
	@$(1) > $(VIEWS_DIR)/logs/check_$(2).out 2>&1; status=$$?; \
	sed -n '/^check_views:\|^corner\|^ss \|^ff \|^Warning\|^Error/p' $(VIEWS_DIR)/logs/check_$(2).out; \
	test $$status -eq 0 || echo $(2) >> $(VIEWS_CHECK_FAIL)
endef

views-check:
	@for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views-check: FAIL: $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(VIEWS_CHECK_FAIL)
	$(call views_check_step,$(PYTHON_EXE) $(FLOW_ROOT)/scripts/check_views_gds.py $(VIEWS_DIR),gds)
	$(call views_check_step,EQ_LEFS='$(FLOW_LEFS)' EQ_KEEPOUT=$(call flow_setting,EQ_KEEPOUT) EQ_VIEWS_DIR=$(VIEWS_DIR) \
	  $(OPENROAD_BATCH) $(FLOW_ROOT)/scripts/check_views_abstract.tcl,abstract)
	$(call views_check_step,EQ_STEP=constraints EQ_CORNER=ss EQ_MODE=func EQ_LIBS='$(call flow_setting,SLOW_LIB_FILES)' $(VIEWS_CHECK),constraints_ss_func)
	$(call views_check_step,EQ_STEP=constraints EQ_CORNER=ss EQ_MODE=shift EQ_LIBS='$(call flow_setting,SLOW_LIB_FILES)' $(VIEWS_CHECK),constraints_ss_shift)
	$(call views_check_step,EQ_STEP=constraints EQ_CORNER=ff EQ_MODE=func EQ_LIBS='$(call flow_setting,FAST_LIB_FILES)' $(VIEWS_CHECK),constraints_ff_func)
	$(call views_check_step,EQ_STEP=constraints EQ_CORNER=ff EQ_MODE=shift EQ_LIBS='$(call flow_setting,FAST_LIB_FILES)' $(VIEWS_CHECK),constraints_ff_shift)
	$(call views_check_step,EQ_STEP=flat EQ_CORNER=ss EQ_MODE=func EQ_SDC=$(VIEWS_SDC) EQ_LIBS='$(call flow_setting,SLOW_LIB_FILES)' $(VIEWS_CHECK),flat_ss_func)
	$(call views_check_step,EQ_STEP=flat EQ_CORNER=ss EQ_MODE=shift EQ_SDC=$(VIEWS_SDC) EQ_LIBS='$(call flow_setting,SLOW_LIB_FILES)' $(VIEWS_CHECK),flat_ss_shift)
	$(call views_check_step,EQ_STEP=model EQ_CORNER=ss $(VIEWS_CHECK),model_ss)
	$(call views_check_step,EQ_STEP=flat EQ_CORNER=ff EQ_MODE=func EQ_SDC=$(VIEWS_SDC) EQ_LIBS='$(call flow_setting,FAST_LIB_FILES)' $(VIEWS_CHECK),flat_ff_func)
	$(call views_check_step,EQ_STEP=flat EQ_CORNER=ff EQ_MODE=shift EQ_SDC=$(VIEWS_SDC) EQ_LIBS='$(call flow_setting,FAST_LIB_FILES)' $(VIEWS_CHECK),flat_ff_shift)
	$(call views_check_step,EQ_STEP=model EQ_CORNER=ff $(VIEWS_CHECK),model_ff)
	@test ! -s $(VIEWS_CHECK_FAIL) || { echo "views-check: FAIL: $$(tr '\n' ' ' < $(VIEWS_CHECK_FAIL))"; exit 1; }
	@echo "views-check: PASS, every view read back"

# ===========================================================================
# ECO
# ===========================================================================

# The round reads the final database of FLOW_VARIANT and writes its own
# variant, which the flow's final report and GDS steps then complete. When
# nothing violates, the final files are copied across unchanged.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/eq_slice/$(ECO_VARIANT)
ECO_ORFS    = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: flow-eco

flow-eco:
	rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/eq_slice/$(ECO_VARIANT))
	mkdir -p $(ECO_RESULTS)
	EQ_ECO_SOURCE=$(FLOW_RESULTS) $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco
	if test -f $(ECO_RESULTS)/6_1_fill.odb; then $(ECO_ORFS) do-6_report do-gds; fi
	for suffix in odb gds spef; do \
	  test -s $(ECO_RESULTS)/6_final.$$suffix || { echo "flow-eco: no 6_final.$$suffix in $(ECO_RESULTS)"; exit 1; }; \
	done
