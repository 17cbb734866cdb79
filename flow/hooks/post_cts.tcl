# ===========================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ===========================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The constraints are read afresh with
# clock_tree_built set, so that at_mean_arrival gives a reference pin.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(EQ_SDC)
estimate_parasitics -placement

repair_timing_helper

set result [catch { detailed_placement } message]
if {$result != 0} {
  utl::error FLW 951 "post_cts: detailed placement failed: $message"
}
check_placement -verbose
estimate_parasitics -placement
