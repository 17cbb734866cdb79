# ===========================================================================
# pre_global_route.tcl : SLVT and margin for the repair after global route
# ===========================================================================

# The flow repairs timing on the global route's parasitics right after this
# hook. It may use SLVT, as the repair after the clock tree does, and aims
# 10 ps beyond the limit for the 8 ps that release 1.1 lost from global
# route to sign-off.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set ::env(SETUP_SLACK_MARGIN) 10
