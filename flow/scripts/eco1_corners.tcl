# ===========================================================================
# eco1_corners.tcl : corner spacing of ECO 1's routes to held wires
# ===========================================================================

# The router of the scratch session does not keep the convex corner spacing
# of M2 and M3 (LEF58_CORNERSPACING) to the special boxes that stand for the
# held nets, so some line ends of the rerouted nets stop within 20 nm of a
# held line end on the next track. The detailed router's own checker sees
# those pairs once every net is regular again. Each pair is cleared by
# extending the rerouted shape along the track until it runs 1 nm alongside
# the held one, so that the two shapes no longer meet corner to corner.
# Held wires are not touched, and eco1_corners_check.tcl runs the checker
# again on the result.

set start_time  [clock seconds]
set results_dir $::env(RESULTS_DIR)
set objects     $::env(OBJECTS_DIR)
set reports     $::env(REPORTS_DIR)

source $::env(EQ_ROOT)/flow/scripts/eco1_markers.tcl

foreach path [list $objects/7_eco1_spliced.odb $objects/7_eco1_rerouted.txt] {
  if {![file readable $path]} {
    utl::error FLW 1141 "eco1_corners: cannot read $path"
  }
}

read_db $objects/7_eco1_spliced.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set input [open $objects/7_eco1_rerouted.txt]
set rerouted [split [string trim [read $input]] \n]
close $input

# ===========================================================================
# Wire copy
# ===========================================================================

# The wire is decoded and encoded again with the extensions added as
# patches of their own, each a path of one point and one RECT
proc extend_wire {net extensions} {
  global tech

  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set ops {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $::odb::dbWireDecoder_PATH      { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] } \
      $::odb::dbWireDecoder_JUNCTION  { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] } \
      $::odb::dbWireDecoder_SHORT     { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
      $::odb::dbWireDecoder_VWIRE     { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
      $::odb::dbWireDecoder_POINT     { lappend ops [list point [$decoder getPoint] [$decoder getJunctionId]] } \
      $::odb::dbWireDecoder_POINT_EXT { lappend ops [list point [$decoder getPoint_ext] [$decoder getJunctionId]] } \
      $::odb::dbWireDecoder_VIA       { lappend ops [list via [$decoder getVia] [$decoder getJunctionId]] } \
      $::odb::dbWireDecoder_TECH_VIA  { lappend ops [list tech_via [$decoder getTechVia] [$decoder getJunctionId]] } \
      $::odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        lappend ops [list rect [lmap offset {0 1 2 3} {[$net getWire] getData [expr {$index + $offset}]}]]
      } \
      $::odb::dbWireDecoder_ITERM     { lappend ops [list iterm [$decoder getITerm]] } \
      $::odb::dbWireDecoder_BTERM     { lappend ops [list bterm [$decoder getBTerm]] } \
      default {
        utl::error FLW 1142 "eco1_corners: [$net getName] has wire opcode $op, which the copy does not handle"
      }
  }
  set count [[$net getWire] count]

  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  foreach op $ops {
    lassign $op kind first second third
    switch -- $kind {
      path     { $encoder newPath $first $second }
      junction { $encoder newPath [dict get $junctions $first] $second }
      short    { $encoder newPathShort [dict get $junctions $first] $second $third }
      vwire    { $encoder newPathVirtualWire [dict get $junctions $first] $second $third }
      point    { dict set junctions $second [$encoder addPoint {*}$first] }
      via      { dict set junctions $second [$encoder addVia $first] }
      tech_via { dict set junctions $second [$encoder addTechVia $first] }
      rect     { $encoder addRect {*}$first }
      iterm    { $encoder addITerm $first }
      bterm    { $encoder addBTerm $first }
    }
  }
  foreach extension $extensions {
    lassign $extension layer_name x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
  }
  $encoder end
  if {[[$net getWire] count] != $count + 2 * [llength $extensions]} {
    utl::error FLW 1143 "eco1_corners: the copy of [$net getName] differs in size from its route"
  }
}

# ===========================================================================
# Extensions
# ===========================================================================

# Markers of other kinds are only listed. The check stage fails if the
# extensions add one.
run_checker $block $rerouted $reports/7_eco1_corners_before.rpt
set before [rerouted_markers $block $rerouted $reports/7_eco1_corners_before.rpt]
set extensions {}
set pairs 0
foreach marker $before {
  lassign $marker type layer_name box sources nets ours
  lassign $box gap_x0 gap_y0 gap_x1 gap_y1
  if {$type ne "Corner Spacing"} {
    utl::info FLW 1159 "eco1_corners: '$type' on $layer_name at $box between $sources, not a corner pair"
    continue
  }
  if {[llength $nets] != 2 || [llength $ours] != 1
      || ![string match net:* [lindex $sources 0]] || ![string match net:* [lindex $sources 1]]} {
    utl::error FLW 1148 "eco1_corners: corner pair on $layer_name at $box between $sources has no extension"
  }
  incr pairs
  set name [lindex $ours 0]

  # The rerouted shape has one corner of the gap, the held one the opposite
  set corner {}
  foreach rect [layer_rects [$block findNet $name] $layer_name] {
    lassign $rect x0 y0 x1 y1
    foreach {x y} [list $gap_x0 $gap_y0 $gap_x1 $gap_y0 $gap_x0 $gap_y1 $gap_x1 $gap_y1] {
      if {$corner eq "" && $x in [list $x0 $x1] && $y in [list $y0 $y1]} {
        set corner [list $x $y $rect]
      }
    }
  }
  if {$corner eq ""} {
    utl::error FLW 1149 "eco1_corners: no shape of $name has a corner of the gap at $box on $layer_name"
  }
  lassign $corner x y rect
  lassign $rect x0 y0 x1 y1
  set held_x [expr {$x == $gap_x0 ? $gap_x1 : $gap_x0}]
  set held_y [expr {$y == $gap_y0 ? $gap_y1 : $gap_y0}]

  # Along the axis of the smaller gap, to 1 nm past the held corner. The
  # gap across must keep the layer's spacing.
  set one     [$block micronsToDbu 0.001]
  set spacing [[$tech findLayer $layer_name] getSpacing]
  set dx [expr {abs($held_x - $x)}]
  set dy [expr {abs($held_y - $y)}]
  if {$dx <= $dy && $dy >= $spacing} {
    set far [expr {$held_x > $x ? $held_x + $one : $held_x - $one}]
    set extension [list $layer_name [expr {min($x, $far)}] $y0 [expr {max($x, $far)}] $y1]
  } elseif {$dy < $dx && $dx >= $spacing} {
    set far [expr {$held_y > $y ? $held_y + $one : $held_y - $one}]
    set extension [list $layer_name $x0 [expr {min($y, $far)}] $x1 [expr {max($y, $far)}]]
  } else {
    utl::error FLW 1150 "eco1_corners: the gap of $name at $box on $layer_name is below spacing both ways"
  }
  dict lappend extensions $name $extension
  set nm [expr {1000.0 / [$block getDbUnitsPerMicron]}]
  utl::info FLW 1151 [format "eco1_corners: %-22s %s gap %2.0f x %2.0f nm to %s, patch %s" $name $layer_name \
                        [expr {$dx * $nm}] [expr {$dy * $nm}] [lindex $nets [expr {[lindex $nets 0] eq $name}]] [lrange $extension 1 end]]
}

dict for {name list} $extensions {
  extend_wire [$block findNet $name] $list
}

write_db $results_dir/6_1_fill.odb
utl::info FLW 1154 [format "eco1_corners: %d markers at rerouted nets, %d corner pairs extended on %d nets, %.1f min" \
                      [llength $before] $pairs [dict size $extensions] \
                      [expr {([clock seconds] - $start_time) / 60.0}]]
