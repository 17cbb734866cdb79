# ===========================================================================
# orfs.mk : how the flow's own makefile is called
# ===========================================================================

# The platform sets DONT_USE_CELLS after the design's settings, so the
# addition goes on the command line. DFFHQx4 has no scan twin. SLVT is kept
# from synthesis and placement, and the setup repair after the clock tree and
# the ECO stage release it for the paths that miss.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

# The flow's own makefile runs its stages one at a time, also when this one
# runs with several jobs
ORFS = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=12 \
         DONT_USE_CELLS='$(FLOW_DONT_USE)' \
         $(FLOW_ARGS)
