# ===========================================================================
# eco1_markers.tcl : router checker markers at ECO 1's rerouted nets
# ===========================================================================

# Rectangles of a net's wire on one layer: segments, via enclosures and the
# patches that the router added (RECT, which the path iterator skips)
proc layer_rects {net layer_name} {
  set rects {}
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set paths  [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {![$shape isVia]} {
        if {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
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
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend rects [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                           [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      }
    }
  }

  set wire    [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT && $layer eq $layer_name} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
      lappend rects [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $rects
}

# ===========================================================================
# Checker
# ===========================================================================

# The box of the rerouted wires, with 1 um around it
proc rerouted_region {block rerouted} {
  set boxes {}
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 1144 "eco1_markers: $name is missing or has no route"
    }
    foreach layer [[$block getTech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes {*}[layer_rects $net [$layer getName]]
      }
    }
  }
  set margin [$block micronsToDbu 1.0]
  return [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}] \
               [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}] \
               [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}] \
               [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]]
}

# The detailed router's checker on that box. The checker keeps the design
# that it read first, so a session runs it once.
proc run_checker {block rerouted report} {
  set_thread_count 4
  drt::check_drc -box [rerouted_region $block $rerouted] -output_file $report
  if {![file readable $report]} {
    utl::error FLW 1145 "eco1_markers: the checker wrote no $report"
  }
}

# Each marker of a checker report that names a rerouted net. The report's
# net names keep the escapes of the database's names (xfer_addr\[2\]), so
# the sources are split at blanks and not read as a Tcl list.
proc rerouted_markers {block rerouted report} {
  set input [open $report]
  set lines [split [string trim [read $input]] \n]
  close $input
  if {[llength $lines] % 3 != 0} {
    utl::error FLW 1146 "eco1_markers: $report has [llength $lines] lines, not markers of three lines each"
  }

  set markers {}
  foreach {type_line source_line box_line} $lines {
    if {![regexp {^violation type: (.+)$} $type_line -> type] ||
        ![regexp {^\s*srcs:(.*)$} $source_line -> sources] ||
        ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
            $box_line -> x0 y0 x1 y1 layer_name]} {
      utl::error FLW 1147 "eco1_markers: unparsed marker in $report: $type_line / $source_line / $box_line"
    }
    set sources [regexp -all -inline {\S+} $sources]
    set nets [lmap source $sources {string range $source 4 end}]
    set ours {}
    foreach name $nets {
      if {$name in $rerouted} {
        lappend ours $name
      }
    }
    if {[llength $ours] == 0} {
      continue
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] {$block micronsToDbu $value}]
    lappend markers [list $type $layer_name $box $sources $nets $ours]
  }
  return $markers
}
