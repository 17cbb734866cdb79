# ===========================================================================
# flow.mk : ORFS stages of the equalizer slice
# ===========================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_ARGS    ?=
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/eq_slice/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/eq_slice/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS after the design's settings, so the
# addition goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's own makefile runs its stages one at a time, also when this one
# runs with several jobs
ORFS = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=4 \
         DONT_USE_CELLS='$(FLOW_DONT_USE)' \
         $(FLOW_ARGS)

OPENROAD_BATCH = openroad -exit -no_init -threads 4
PYTHON_EXE    ?= python3

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-cts flow-grt flow-route flow-final
.PHONY: floorplan-check flow-image flow-clean

# ===========================================================================
# Stages
# ===========================================================================

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

# CI stops after global placement. The flow's checks of the constraints,
# memories and supplies have run by then, and the chains are stitched.
flow-gp:
	$(ORFS) 3_3_place_gp

flow-place:
	$(ORFS) place

flow-cts:
	$(ORFS) cts

flow-grt:
	$(ORFS) grt

flow-route:
	$(ORFS) route

flow-final:
	$(ORFS) finish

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
