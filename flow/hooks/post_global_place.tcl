# ===========================================================================
# post_global_place.tcl : spares, scan chains, then the flow's checks
# ===========================================================================

# Spares come ahead of the chains, which take in their scan flops, and
# before detailed placement, which legalizes them with the rest
source $::env(EQ_HOOKS)/spare_cells.tcl
source $::env(EQ_HOOKS)/scan_stitch.tcl

# Port and timing buffers from global placement get their supplies
global_connect

source $::env(EQ_HOOKS)/check.tcl
