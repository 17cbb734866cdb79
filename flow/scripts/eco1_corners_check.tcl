# ===========================================================================
# eco1_corners_check.tcl : no router marker left at ECO 1's rerouted nets
# ===========================================================================

set start_time  [clock seconds]
set results_dir $::env(RESULTS_DIR)
set objects     $::env(OBJECTS_DIR)
set reports     $::env(REPORTS_DIR)

source $::env(EQ_ROOT)/flow/scripts/eco1_markers.tcl

foreach path [list $results_dir/6_1_fill.odb $objects/7_eco1_rerouted.txt $reports/7_eco1_corners_before.rpt] {
  if {![file readable $path]} {
    utl::error FLW 1155 "eco1_corners_check: cannot read $path"
  }
}

read_db $results_dir/6_1_fill.odb
set block [ord::get_db_block]

set input [open $objects/7_eco1_rerouted.txt]
set rerouted [split [string trim [read $input]] \n]
close $input

# No corner pair may remain, and no marker of another kind may be new
set before {}
foreach marker [rerouted_markers $block $rerouted $reports/7_eco1_corners_before.rpt] {
  lappend before [lrange $marker 0 3]
}
run_checker $block $rerouted $reports/7_eco1_corners_after.rpt
set failed 0
set kept   0
foreach marker [rerouted_markers $block $rerouted $reports/7_eco1_corners_after.rpt] {
  lassign $marker type layer_name box sources
  if {$type eq "Corner Spacing" || [lrange $marker 0 3] ni $before} {
    utl::warn FLW 1156 "eco1_corners_check: '$type' on $layer_name at $box between $sources"
    incr failed
  } else {
    incr kept
  }
}
if {$failed > 0} {
  utl::error FLW 1157 "eco1_corners_check: $failed corner pairs or new markers at rerouted nets, in $reports/7_eco1_corners_after.rpt"
}
utl::info FLW 1158 [format "eco1_corners_check: no corner pair and no new marker at the %d rerouted nets, %d older markers of other kinds, %.1f min" \
                      [llength $rerouted] $kept [expr {([clock seconds] - $start_time) / 60.0}]]
