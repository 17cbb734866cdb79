# ===========================================================================
# eco1_route.tcl : routes ECO 1's touched nets around every other wire
# ===========================================================================

# The router moves the wires of neighbouring nets as it pleases, so it works
# on a scratch copy read from DEF, in which every other signal net is made
# special and its wires become fixed special wires. The routes of the
# touched nets are then copied into the patched database by eco1_splice.tcl.

set start_time [clock seconds]
set objects    $::env(OBJECTS_DIR)

foreach name {7_eco1_patched.def 7_eco1_touched.txt} {
  if {![file readable $objects/$name]} {
    utl::error FLW 1121 "eco1_route: cannot read $objects/$name"
  }
}

# ===========================================================================
# Scratch design
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $objects/7_eco1_patched.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set input [open $objects/7_eco1_touched.txt]
set touched [split [string trim [read $input]] \n]
close $input
# Neighbours released by earlier rounds of this stage are routed again
# with the touched nets, from the start of the session
set released {}
if {[file readable $objects/7_eco1_released.txt]} {
  set input [open $objects/7_eco1_released.txt]
  set released [split [string trim [read $input]] \n]
  close $input
}
set routed [concat $touched $released]
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1122 "eco1_route: no net $name in the patched design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ===========================================================================
# Held nets
# ===========================================================================

# Each shape of a held net's wire becomes a special box, vias as their cut
# and enclosure boxes, so that the router keeps its spacing to them and
# leaves them in place
# Window of the touched nets' pins, with a margin for detours
set window {}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin    [ord::microns_to_dbu 5.0]
set window_x1 [expr {[tcl::mathfunc::min {*}[lmap box $window {lindex $box 0}]] - $margin}]
set window_y1 [expr {[tcl::mathfunc::min {*}[lmap box $window {lindex $box 1}]] - $margin}]
set window_x2 [expr {[tcl::mathfunc::max {*}[lmap box $window {lindex $box 2}]] + $margin}]
set window_y2 [expr {[tcl::mathfunc::max {*}[lmap box $window {lindex $box 3}]] + $margin}]

# Convex corner to corner spacing of the routing layers that the ECO uses
# (LEF58_CORNERSPACING of the technology LEF). The router keeps it between
# regular wires but not to special wires, so the held boxes near the ECO
# are kept in bins of 1 um to check it after routing.
set corner_spacing [dict create M2 [ord::microns_to_dbu 0.020] M3 [ord::microns_to_dbu 0.020] \
                                M4 [ord::microns_to_dbu 0.040]]
set bin_size [ord::microns_to_dbu 1.0]
set bins     [dict create]

proc add_held_box {net swire layer x1 y1 x2 y2} {
  global corner_spacing bins bin_size window_x1 window_y1 window_x2 window_y2
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
  set name [$layer getName]
  if {![dict exists $corner_spacing $name] || $x2 < $window_x1 || $x1 > $window_x2 || $y2 < $window_y1 || $y1 > $window_y2} {
    return
  }
  for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
      dict lappend bins $name,$bx,$by [list $x1 $y1 $x2 $y2 [$net getName]]
    }
  }
}

set held   0
set boxes  0
set path   [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {![$shape isVia]} {
        add_held_box $net $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr boxes
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_boxes [$via getBoxes]
      set x0 [tcl::mathfunc::min {*}[lmap box $via_boxes {$box xMin}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $via_boxes {$box yMin}]]
      set dx [expr {[$shape xMin] - $x0}]
      set dy [expr {[$shape yMin] - $y0}]
      foreach box $via_boxes {
        add_held_box $net $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
        incr boxes
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
utl::info FLW 1123 [format "eco1_route: %d nets held as %d special boxes, %d nets to route, %.1f min" \
                      $held $boxes [llength $routed] [expr {([clock seconds] - $start_time) / 60.0}]]

# ===========================================================================
# Routing
# ===========================================================================

# The touched nets are short and lie in the south middle, so they keep to
# M2 to M4. The ECO then changes M5 and V4 only where 2.0 wires of touched
# nets are removed, and V5 to M9 keep the masks of 2.0.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M4

# Metal boxes of a routed net: wire segments, and the metal boxes of its vias
proc net_boxes {net} {
  set result {}
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {![$shape isVia]} {
        lappend result [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_boxes [$via getBoxes]
      set dx [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $via_boxes {$box xMin}]]}]
      set dy [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $via_boxes {$box yMin}]]}]
      foreach box $via_boxes {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend result [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                                              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      }
    }
  }
  return $result
}

# Held nets with a box whose convex corner faces a convex corner of a
# routed net's box closer than the layer's corner spacing
proc corner_conflicts {routed} {
  global corner_spacing bins bin_size block
  set conflicts {}
  foreach name $routed {
    foreach box [net_boxes [$block findNet $name]] {
      lassign $box layer tx1 ty1 tx2 ty2
      if {![dict exists $corner_spacing $layer]} {
        continue
      }
      set spacing [dict get $corner_spacing $layer]
      for {set bx [expr {($tx1 - $spacing) / $bin_size}]} {$bx <= ($tx2 + $spacing) / $bin_size} {incr bx} {
        for {set by [expr {($ty1 - $spacing) / $bin_size}]} {$by <= ($ty2 + $spacing) / $bin_size} {incr by} {
          if {![dict exists $bins $layer,$bx,$by]} {
            continue
          }
          foreach held [dict get $bins $layer,$bx,$by] {
            lassign $held hx1 hy1 hx2 hy2 held_name
            if {$held_name in $routed || [dict exists $conflicts $held_name]} {
              continue
            }
            set gap_x [expr {max($hx1 - $tx2, $tx1 - $hx2)}]
            set gap_y [expr {max($hy1 - $ty2, $ty1 - $hy2)}]
            if {$gap_x > 0 && $gap_y > 0 && $gap_x * $gap_x + $gap_y * $gap_y < $spacing * $spacing} {
              dict set conflicts $held_name [list $name $layer $hx1 $hy1]
            }
          }
        }
      }
    }
  }
  return $conflicts
}

# A held net in conflict is released: the next round, in a new session,
# routes it with the touched nets, so that the router keeps the corner rule
# between them. It counts as rerouted. The router takes its pin access once
# in a session, so a net that was special cannot be routed in the same one.
set_thread_count 4
set drc_report $::env(REPORTS_DIR)/7_eco1_drc.rpt
global_route -verbose
detailed_route -output_drc $drc_report -verbose 1

set markers 0
if {[file readable $drc_report]} {
  set report [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
if {$markers > 0} {
  utl::error FLW 1124 "eco1_route: $markers DRC markers after routing, in $drc_report"
}
foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 1125 "eco1_route: $name has no route"
  }
}

set conflicts [corner_conflicts $routed]
utl::info FLW 1127 "eco1_route: [llength $touched] touched and [llength $released] released nets routed, [dict size $conflicts] held nets too close at a corner"
if {[dict size $conflicts] > 0} {
  dict for {name where} $conflicts {
    lassign $where routed_name layer x y
    utl::info FLW 1129 "eco1_route: $name released, its $layer box at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um is too close to $routed_name"
  }
  set output [open $objects/7_eco1_released.txt w]
  puts $output [join [lsort [concat $released [dict keys $conflicts]]] \n]
  close $output
  utl::info FLW 1130 "eco1_route: [dict size $conflicts] more nets released, the stage runs again"
  exit 0
}

set output [open $objects/7_eco1_rerouted.txt w]
puts $output [join [lsort $routed] \n]
close $output

write_db $objects/7_eco1_routed.odb
utl::info FLW 1126 [format "eco1_route: %d nets routed, %.1f min in all" \
                      [llength $routed] [expr {([clock seconds] - $start_time) / 60.0}]]
