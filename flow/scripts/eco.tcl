# ===========================================================================
# eco.tcl : timing ECO round on the routed database
# ===========================================================================

# Inputs
set start_time  [clock seconds]
set source_dir  $::env(EQ_ECO_SOURCE)
set results_dir $::env(RESULTS_DIR)

foreach name {6_final.odb 6_final.spef 6_final.gds 6_final.sdc 6_1_fill.sdc} {
  if {![file readable $source_dir/$name]} {
    utl::error FLW 980 "eco: cannot read $source_dir/$name"
  }
}

# Hold margin in ps. EQ_ECO_HOLD_MARGIN is a test knob only: raised above
# the slack of a clean database, it makes the round repair and reroute.
set hold_margin 5.0
if {[info exists ::env(EQ_ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(EQ_ECO_HOLD_MARGIN)
}

# A setup slack below this starts a round too, which must end with the
# slack at 0 or more. At 1.0 ns run R18 routed with +2.9 ps.
set setup_margin 5.0

# ===========================================================================
# Figures
# ===========================================================================

# Worst setup and hold slack in ps at each corner, printed with a label
proc timing_figures {label} {
  set figures {}
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold  [sta::worst_slack -corner $corner -min]
    utl::info FLW 981 [format "eco %-6s %-4s  setup %8.2f ps  hold %8.2f ps" $label $corner $setup $hold]
    lappend figures $setup $hold
  }
  return $figures
}

proc violates {figures hold_margin {setup_margin 0.0}} {
  foreach {setup hold} $figures {
    if {$setup < $setup_margin || $hold < $hold_margin} {
      return 1
    }
  }
  return 0
}

proc logic_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

proc drc_markers {report_file} {
  if {![file readable $report_file]} {
    utl::error FLW 990 "eco: the router wrote no report $report_file"
  }
  set report [open $report_file]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ===========================================================================
# Database, parasitics and constraints
# ===========================================================================

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $source_dir/6_final.odb
set block [ord::get_db_block]
source $::env(SET_RC_TCL)

# The platform has one extraction rule set, so the one SPEF serves both
# corners. Read once without a corner, the fast corner's hold comes out
# several ps away from sign-off's.
read_spef -corner slow $source_dir/6_final.spef
read_spef -corner fast $source_dir/6_final.spef

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(EQ_SDC)

set before       [timing_figures before]
set cells_before [logic_cells $block]
utl::info FLW 982 "eco: $cells_before cells, setup margin $setup_margin ps, hold margin $hold_margin ps"

# ===========================================================================
# Pass-through
# ===========================================================================

if {![violates $before $hold_margin $setup_margin]} {
  foreach path [glob $source_dir/6_final.*] {
    file copy -force $path $results_dir/[file tail $path]
  }
  utl::info FLW 983 "eco: nothing violates, 6_final passed through unchanged"
  exit 0
}

# ===========================================================================
# Repair
# ===========================================================================

remove_fillers

# Cells and net pins before the repair
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                           [$inst getOrient] [$inst getPlacementStatus]]
}
set old_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# The repair aims 5 ps beyond the margins. The nets that it splits lose
# their extracted parasitics and are estimated from placement, and on one
# endpoint that estimate gave 4 ps more hold slack than the routed result.
set repair_guard 5.0
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup_margin $repair_guard -hold_margin [expr {$hold_margin + $repair_guard}] -verbose

# ===========================================================================
# Placement
# ===========================================================================

# Cells that kept their master are locked, so that only new and resized
# cells are legalized and the routed neighbourhood stays where it is
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    dict set changed $name new
  } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name resized
  } elseif {[lindex [dict get $old_cells $name] 3] ni {FIXED FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}

detailed_placement

# Placement status as before
dict for {name record} $old_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $record 3]
  }
}
check_placement -verbose

# Cells that legalization moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name]} {
    continue
  }
  lassign [dict get $old_cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict set changed $name moved
  }
}

set added   [llength [lsearch -all [dict values $changed] new]]
set resized [llength [lsearch -all [dict values $changed] resized]]
set moved   [llength [lsearch -all [dict values $changed] moved]]
utl::info FLW 985 "eco: $added cells added, $resized resized, $moved moved"

# ===========================================================================
# Routing
# ===========================================================================

# Wires of every net that gained or lost a pin, or reaches a cell that was
# added, resized or moved. The repair itself drops the wires of the nets
# that it splits, so both counts are given.
set touched_nets 0
set torn 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched [expr {![dict exists $old_pins [$net getName]] ||
                     [dict get $old_pins [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    continue
  }
  incr touched_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
utl::info FLW 986 "eco: $touched_nets nets to route, $torn of them lost their wires here"

global_route -end_incremental

# Incremental route
set_thread_count 4
set drc_report  $::env(REPORTS_DIR)/7_eco_drc.rpt
set route_start [clock seconds]
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
if {$failed && $message ne "DRT-1231"} {
  utl::error FLW 987 "eco: detailed route failed: $message"
}

# On the routed block the router can stop with DRT-1231 (a pin without an
# access point), also on nets that the repair did not touch, and routing
# those nets again alone did not converge. Every signal wire is then
# removed and the block is routed again along its guides.
if {$failed || [drc_markers $drc_report] > 0} {
  utl::warn FLW 988 "eco: the incremental route failed, every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -verbose 1
}

# Markers and antennas
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set markers       [drc_markers $drc_report]
set antenna_nets  [check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log]

# ===========================================================================
# Fill and supplies
# ===========================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ===========================================================================
# Result
# ===========================================================================

# The database is written ahead of extract_parasitics, which drops the
# router's patches
write_db $results_dir/6_1_fill.odb
file copy -force $source_dir/6_1_fill.sdc $results_dir/6_1_fill.sdc
file copy -force $source_dir/6_final.sdc  $results_dir/6_final.sdc

# Routed parasitics and figures
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/7_eco.spef
read_spef -corner slow $::env(OBJECTS_DIR)/7_eco.spef
read_spef -corner fast $::env(OBJECTS_DIR)/7_eco.spef

set after       [timing_figures after]
set cells_after [logic_cells $block]
utl::info FLW 991 [format "eco: cells %d to %d (%+d), route %.1f min, %d DRC markers, %d antenna nets, %.1f min in all" \
                     $cells_before $cells_after [expr {$cells_after - $cells_before}] \
                     $route_minutes $markers $antenna_nets \
                     [expr {([clock seconds] - $start_time) / 60.0}]]

if {[violates $after $hold_margin] || $markers > 0 || $antenna_nets > 0} {
  file rename -force $results_dir/6_1_fill.odb $results_dir/7_eco-failed.odb
  utl::error FLW 992 "eco: the result misses the margins or has markers, kept as 7_eco-failed.odb"
}
