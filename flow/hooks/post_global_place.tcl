# ===========================================================================
# post_global_place.tcl : scan chains, spares, then the flow's checks
# ===========================================================================

source $::env(EQ_HOOKS)/scan_stitch.tcl

# Spares come after the chains, which then never see them, and before
# detailed placement, which legalizes them with the rest
source $::env(EQ_HOOKS)/spare_cells.tcl

# Port and timing buffers from global placement get their supplies
global_connect

source $::env(EQ_HOOKS)/check.tcl
