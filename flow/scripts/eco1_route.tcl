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
set routed $touched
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
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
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
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] NONE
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

# The router keeps the convex corner spacing of M2 and M3 (LEF58_CORNERSPACING,
# 20 nm) between regular wires only, not to the special boxes of the held
# nets, nor with a spacing rule of 20 nm on the touched nets (record R24).
# eco1_corners.tcl clears the pairs that it leaves.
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

set output [open $objects/7_eco1_rerouted.txt w]
puts $output [join [lsort $routed] \n]
close $output

write_db $objects/7_eco1_routed.odb
utl::info FLW 1126 [format "eco1_route: %d nets routed, %.1f min in all" \
                      [llength $routed] [expr {([clock seconds] - $start_time) / 60.0}]]
