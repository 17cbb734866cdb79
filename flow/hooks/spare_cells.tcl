# ===========================================================================
# spare_cells.tcl : spare gates and flops for metal-only ECOs
# ===========================================================================

# A group is named by its column and row on the grid from the southwest
# (spare_c03_r05), and its cells by group and kind (spare_c03_r05_nand2).
# The gates and the tie cell are dont_touch, so that repair neither removes
# nor resizes them. The flops stay free, because the tree builder must
# reconnect their clock pins and stops on a dont_touch flop (ODB-0370).
# They are scan flops, created ahead of the chains so that the stitcher
# takes them in, and a flop that an ECO uses stays scanned. Every group has
# one on clk, and the groups over the fabric logic one on hclk as well.

set block [ord::get_db_block]
set db    [ord::get_db]

# ===========================================================================
# Group contents
# ===========================================================================

set spare_gates {
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  inv    INVx2_ASAP7_75t_L
  buf    BUFx2_ASAP7_75t_L
  aoi21  AOI21x1_ASAP7_75t_L
  oai21  OAI21x1_ASAP7_75t_L
  bufx8  BUFx8_ASAP7_75t_L
}
set spare_flops {
  dffc   SDFHx1_ASAP7_75t_L
  dffh   SDFHx1_ASAP7_75t_L
}
set spare_clocks {dffc clk dffh hclk}
set tie_master_name TIELOx1_ASAP7_75t_L

foreach {kind master_name} [concat $spare_gates $spare_flops [list tie $tie_master_name]] {
  if {[$db findMaster $master_name] eq "NULL"} {
    utl::error FLW 1001 "spare_cells: no master $master_name for $kind"
  }
}

# ===========================================================================
# Count
# ===========================================================================

# One spare for every hundred logic cells of the netlist as placed, taps
# and macros aside, so that the count follows the netlist of each release
set logic_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 1002 "spare_cells: the database already holds [$inst getName]"
  }
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr logic_cells
  }
}
set group_size  [expr {[dict size $spare_gates] + [dict size $spare_flops]}]
set group_count [expr {int(ceil(0.01 * $logic_cells / $group_size))}]

# ===========================================================================
# Grid
# ===========================================================================

set core      [$block getCoreArea]
set site      [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step  [$site getHeight]

# Places to avoid: memories, every placement blockage (the keep-out and the
# memories' pin halos) and a margin round each, which covers the rows that
# tapcell cuts round the memories
set margin [ord::microns_to_dbu 2.16]
set avoid {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Footprint of a group round its point: gates and tie in one row, the
# flops in the row above
set gates_width 0
foreach {kind master_name} [concat $spare_gates [list tie $tie_master_name]] {
  incr gates_width [[$db findMaster $master_name] getWidth]
}
set half_width [expr {$gates_width / 2 + $margin}]

proc spare_point_clear {x y half_width row_step margin avoid core} {
  set lx [expr {$x - $half_width}]
  set ux [expr {$x + $half_width}]
  set ly [expr {$y - $margin}]
  set uy [expr {$y + 2 * $row_step + $margin}]
  if {$lx < [$core xMin] || $ux > [$core xMax] || $ly < [$core yMin] || $uy > [$core yMax]} {
    return 0
  }
  foreach box $avoid {
    lassign $box blx bly bux buy
    if {$lx < $bux && $blx < $ux && $ly < $buy && $bly < $uy} {
      return 0
    }
  }
  return 1
}

# The pitch shrinks until enough grid points are clear. The last grid can
# give a few groups more than the count.
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {sqrt(double($core_width) * $core_height / $group_count)}]
for {set attempt 0} {$attempt < 100} {incr attempt} {
  set columns [expr {max(1, int(round($core_width / $pitch)))}]
  set rows    [expr {max(1, int(round($core_height / $pitch)))}]
  set points  {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + int(($column + 0.5) * $core_width / $columns)}]
      set y [expr {[$core yMin] + int(($row + 0.5) * $core_height / $rows)}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_step * $site_step}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
      if {[spare_point_clear $x $y $half_width $row_step $margin $avoid $core]} {
        lappend points [list $column $row $x $y]
      }
    }
  }
  if {[llength $points] >= $group_count} {
    break
  }
  set pitch [expr {0.97 * $pitch}]
}
if {[llength $points] < $group_count} {
  utl::error FLW 1003 "spare_cells: [llength $points] clear places for $group_count groups"
}

# The fabric logic as placed, widened by one pitch. An hclk leaf that
# reached spares all over the core would run too long for the clock slew
# limit (run R18).
set fabric_box {}
foreach inst [$block getInsts] {
  if {[string match u_ahb_slave/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {$fabric_box eq {}} {
      set fabric_box [list $x $y $x $y]
    }
    lassign $fabric_box lx ly ux uy
    set fabric_box [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($ux, $x)}] [expr {max($uy, $y)}]]
  }
}
if {$fabric_box eq {}} {
  utl::error FLW 1005 "spare_cells: no cell of u_ahb_slave to place the hclk spares by"
}
lassign $fabric_box fabric_lx fabric_ly fabric_ux fabric_uy
set fabric_lx [expr {$fabric_lx - $pitch}]
set fabric_ly [expr {$fabric_ly - $pitch}]
set fabric_ux [expr {$fabric_ux + $pitch}]
set fabric_uy [expr {$fabric_uy + $pitch}]

# ===========================================================================
# Groups
# ===========================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master  [$db findMaster $tie_master_name]

# One tie cell holds every data input of its group low. The flops sit on the
# clock roots, so that they are clocked registers for check_setup and sinks
# of the trees. Each output gets a net of its own, which the stitcher joins
# to the next scan input.
foreach point $points {
  lassign $point column row x y
  set group  [format "spare_c%02d_r%02d" $column $row]
  set cell_x [expr {$x - $gates_width / 2}]

  set tie [odb::dbInst_create $block $tie_master "${group}_tie"]
  set low [odb::dbNet_create $block "${group}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $cell_x $y
  $tie setPlacementStatus PLACED
  incr cell_x [$tie_master getWidth]

  foreach {kind master_name} $spare_gates {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${group}_$kind"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setLocation $cell_x $y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
  }

  set cell_x [expr {$x - $gates_width / 2}]
  set over_fabric [expr {$x >= $fabric_lx && $x <= $fabric_ux && $y >= $fabric_ly && $y <= $fabric_uy}]
  foreach {kind master_name} $spare_flops {
    if {[dict get $spare_clocks $kind] eq "hclk" && !$over_fabric} {
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${group}_$kind"]
    [$inst findITerm D] connect $low
    [$inst findITerm QN] connect [odb::dbNet_create $block "${group}_${kind}_q"]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect [[$block findBTerm [dict get $spare_clocks $kind]] getNet]
    $inst setLocation $cell_x [expr {$y + $row_step}]
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
  }
}

# ===========================================================================
# Supplies and dont_touch
# ===========================================================================

# global_connect passes over dont_touch cells, so the supplies come first
global_connect

set spare_area  0.0
set spare_count 0
set hclk_count  0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {![$master isSequential]} {
    $inst setDoNotTouch 1
  }
  if {![string match *_tie [$inst getName]]} {
    incr spare_count
  }
  if {[string match *_dffh [$inst getName]]} {
    incr hclk_count
  }
  set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
utl::info FLW 1004 [format "spare_cells: %d groups, %d spares for %d logic cells, %d of them hclk flops, %.1f um2 with ties" \
  [llength $points] $spare_count $logic_cells $hclk_count $spare_area]
