# ===========================================================================
# post_cts.tcl : memory clocks, port budgets on the built tree, repair
# ===========================================================================

# ===========================================================================
# Memory clock pins
# ===========================================================================

set block [ord::get_db_block]

# The clock net at the root of a leaf net, through the tree's buffers. A
# clock gate ends the walk, so gated leaves are never chosen.
proc leaf_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each memory joins the leaf net of the nearest register on its own clock,
# so that it is clocked with the registers around it. Spare flops clock
# nothing yet and are passed over.
foreach entry $::eq_memory_clocks {
  lassign $entry inst_name root_name
  set memory [$block findInst $inst_name]
  set clock_pin [$memory findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set best_net NULL
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK" ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    set flop_clock [$inst findITerm CLK]
    if {$flop_clock eq "NULL" || [$flop_clock getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [leaf_root [$flop_clock getNet]] eq $root_name} {
      set best_net [$flop_clock getNet]
      set best_distance $distance
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 971 "post_cts: no register leaf of $root_name for $inst_name"
  }
  $clock_pin connect $best_net
  utl::info FLW 972 "post_cts: $inst_name on [$best_net getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its nearest register"
}

# ===========================================================================
# Port budgets and repair
# ===========================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The constraints are read afresh with
# clock_tree_built set, so that at_mean_arrival gives a reference pin.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(EQ_SDC)
estimate_parasitics -placement

# SLVT serves only the paths that miss after the tree. The repair aims
# 30 ps beyond the limit, which covers the 12 ps that run R17 lost from here
# to global route and the 8 ps that release 1.1 lost from global route to
# sign-off, so that the paths within that of the limit get their SLVT cells
# before routing.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use $slvt_cells
repair_timing_helper -setup_margin 30
set_dont_use $slvt_cells

set result [catch { detailed_placement } message]
if {$result != 0} {
  utl::error FLW 951 "post_cts: detailed placement failed: $message"
}
check_placement -verbose
estimate_parasitics -placement
