# ===========================================================================
# post_global_place.tcl : scan chains, then the flow's checks
# ===========================================================================

source $::env(EQ_HOOKS)/scan_stitch.tcl

# Port and timing buffers from global placement get their supplies
global_connect

source $::env(EQ_HOOKS)/check.tcl
