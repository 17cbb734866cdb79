# ===========================================================================
# config.mk : ORFS settings of the equalizer slice
# ===========================================================================

EQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export EQ_ROOT
export EQ_HOOKS = $(EQ_ROOT)/flow/hooks

export DESIGN_NAME     = eq_slice
export DESIGN_NICKNAME = eq_slice
export PLATFORM        = asap7

# ===========================================================================
# Sources
# ===========================================================================

# Every file in rtl/ is design source, one module a file, package first
EQ_PACKAGE := $(EQ_ROOT)/rtl/eq_pkg.sv
EQ_MODULES := $(filter-out $(EQ_PACKAGE),$(sort $(wildcard $(EQ_ROOT)/rtl/*.sv)))

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(EQ_PACKAGE) $(EQ_MODULES)
export SDC_FILE           = $(EQ_ROOT)/constraints/eq_slice.sdc
export EQ_SDC             = $(SDC_FILE)

# The memories are black boxes with the platform's views
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# ===========================================================================
# Corners
# ===========================================================================

export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# SLVT is held to 28% of the cells, and synthesis with it took 42%. Its
# libraries are loaded, but it stays a don't-use cell except in the timing
# repairs (orfs.mk), so that LVT and RVT cells carry the design.
export ASAP7_USE_VT       = LVT RVT SLVT

# ===========================================================================
# Synthesis
# ===========================================================================

# The stock FAx1/HAxp5 adder map gives slow multipliers at this size, so the
# adders go through the Kogge-Stone map and ABC's speed script instead
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# Every module stays whole, down to the smallest, so cells keep their unit's
# name for the floorplan and equal registers of two units are not merged
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ===========================================================================
# Floorplan
# ===========================================================================

# Outline of release 2.0, from 54% utilization of its netlist and spare
# cells at about 1.4:1, with the width of release 1.0 (specification 6.1)
export EQ_DIE_AREA        = 0 0 144.18 102.06
export EQ_CORE_AREA       = 1.08 1.08 143.10 100.98
export EQ_KEEPOUT         = 15.0

export PRE_FLOORPLAN_TCL  = $(EQ_HOOKS)/outline.tcl
export FOOTPRINT_TCL      = $(EQ_HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(EQ_HOOKS)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(EQ_HOOKS)/pdn.tcl
export POST_PDN_TCL       = $(EQ_HOOKS)/check.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ===========================================================================
# Placement
# ===========================================================================

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(EQ_HOOKS)/post_global_place.tcl
# The scan outputs' buffers, alike to the flow's port buffers
export EQ_PORT_BUFFER        = BUFx2_ASAP7_75t_R

# ===========================================================================
# Clock tree and repair
# ===========================================================================

# One buffer size for the whole tree, BUFx12 with the M5 wire estimate, in
# place of the BUFx24 that the flow chose for every level in run R4
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(EQ_HOOKS)/pre_cts.tcl

# Port budgets follow the built tree, so the constraints are read again
# after it and timing is repaired there
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(EQ_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 20

# ===========================================================================
# Global route
# ===========================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(EQ_HOOKS)/pre_global_route.tcl

