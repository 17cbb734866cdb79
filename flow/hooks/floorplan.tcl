# ===========================================================================
# floorplan.tcl : macros, corner keep-out and pins by edge
# ===========================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_ux  [um [$die xMax]]
set die_uy  [um [$die yMax]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]

# ===========================================================================
# Corner keep-out
# ===========================================================================

# The northeast corner of the die is left to the process and voltage
# monitor: no rows, no cells and no wiring on M1 to M3.
set keepout  $::env(EQ_KEEPOUT)
set keepout_lx [expr {$die_ux - $keepout}]
set keepout_ly [expr {$die_uy - $keepout}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $keepout_ly || [um [$box xMax]] <= $keepout_lx} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {([dbu $keepout_lx] - $row_x) / $site_width}]
  set name      [$row getName]
  set orient    [$row getOrient]
  set direction [$row getDirection]
  set spacing   [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
  }
}

odb::dbBlockage_create $block [dbu $keepout_lx] [dbu $keepout_ly] [dbu $die_ux] [dbu $die_uy]
foreach layer_name {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [dbu $keepout_lx] [dbu $keepout_ly] [dbu $die_ux] [dbu $die_uy]
}

# ===========================================================================
# Macros
# ===========================================================================

proc find_macro {master_name inst_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $inst_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "floorplan: [llength $found] instances of $master_name match $inst_pattern, expected one"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Lowest (up) or highest (down) origin from a y coordinate that puts the
# memory's M4 pins on the M4 tracks
proc pin_track_y {inst y direction} {
  set m4 [[[ord::get_db] getTech] findLayer M4]
  set offset ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || $offset ne ""} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m4} {
          set offset [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set target [dbu $y]
  set best ""
  foreach track [[[ord::get_db_block] findTrackGrid $m4] getGridY] {
    set origin [expr {$track - $offset}]
    if {$direction eq "up" && $origin >= $target && ($best eq "" || $origin < $best)} {
      set best $origin
    }
    if {$direction eq "down" && $origin <= $target && ($best eq "" || $origin > $best)} {
      set best $origin
    }
  }
  return [um $best]
}

set coef_mem  [find_macro fakeram7_128x64 *u_coef_mem*]
set tap_mem   [find_macro fakeram7_64x21  *u_tap_mem*]
set surv_mem0 [find_macro fakeram7_64x21  *u_surv_mem0*]
set surv_mem1 [find_macro fakeram7_64x21  *u_surv_mem1*]

# The memories' pins all lie on their west edge, on M4. R0 keeps them
# facing west, and MY (mirrored about the y axis) turns them east. A quarter
# turn would lay the M4 supply straps parallel to the M5 straps that pick
# them up, so the tap memory faces its loader west rather than north.
set macro_gap 2.16

# Coefficient memory, northwest corner, pins east into the front end
lassign [macro_size $coef_mem] coef_width coef_height
set coef_lx $core_lx
set coef_ly [pin_track_y $coef_mem [expr {$core_uy - $coef_height}] down]
place_macro -macro_name [$coef_mem getName] -location [list $coef_lx $coef_ly] -orientation MY

# Tap memory, south edge under the FFE, pins west toward the loader
lassign [macro_size $tap_mem] tap_width tap_height
set tap_lx [expr {$core_lx + 0.55 * $core_width}]
set tap_ly [pin_track_y $tap_mem $core_ly up]
place_macro -macro_name [$tap_mem getName] -location [list $tap_lx $tap_ly] -orientation R0

# Survivor memories, stacked on the east edge below the keep-out, pins west
lassign [macro_size $surv_mem1] surv_width surv_height
set surv_lx  [expr {$core_ux - $surv_width}]
set surv1_ly [pin_track_y $surv_mem1 [expr {$keepout_ly - $macro_gap - $surv_height}] down]
set surv0_ly [pin_track_y $surv_mem0 [expr {$surv1_ly - $macro_gap - $surv_height}] down]
place_macro -macro_name [$surv_mem1 getName] -location [list $surv_lx $surv1_ly] -orientation R0
place_macro -macro_name [$surv_mem0 getName] -location [list $surv_lx $surv0_ly] -orientation R0

# ===========================================================================
# Macro halos
# ===========================================================================

# Tapcell cuts the rows around each memory (MACRO_ROWS_HALO). A soft
# blockage along the pin edge also keeps global placement back, so that the
# hold buffers of the memory inputs (about five an input) find room there.
set pin_halo 3.24

foreach {inst pin_side} [list $coef_mem east $tap_mem west $surv_mem0 west $surv_mem1 west] {
  set box [$inst getBBox]
  if {$pin_side eq "east"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + [dbu $pin_halo]}]
  } else {
    set x1 [expr {[$box xMin] - [dbu $pin_halo]}]
    set x2 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# ===========================================================================
# Pins
# ===========================================================================

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Nearest track of the layer to a coordinate (um) across its direction
proc on_track {layer_name value} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {[[[[ord::get_db] getTech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [dbu $value]
  set best   [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [um $best]
}

# Pins in order along one edge, from one coordinate to the next, on tracks:
# M4 on the west and east edges, M5 on the north and south edges
proc place_edge_pins {names edge from to} {
  set die   [[ord::get_db_block] getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set size  [expr {$edge in {west east} ? {0.192 0.024} : {0.024 0.192}}]
  set index 0
  foreach name $names {
    set along [on_track $layer [expr {$from + $index * $step}]]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list [um [$die xMax]] $along] }
      south { set location [list $along 0.0] }
      north { set location [list $along [um [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Samples on the west edge, below the coefficient memory
set sample_pins [concat [ports_matching {smp_valid smp_start}] [ports_matching {smp_data*}]]
set sample_top  [expr {$coef_ly - $macro_gap}]
place_edge_pins $sample_pins west [expr {$sample_top - 1.92 * ([llength $sample_pins] - 1)}] $sample_top

# Phase on the north edge, beside the coefficient memory's pins
set phase_pins [ports_matching {phase*}]
set phase_lx   [expr {$coef_lx + $coef_width + $pin_halo}]
place_edge_pins $phase_pins north $phase_lx [expr {$phase_lx + 0.96 * ([llength $phase_pins] - 1)}]

# Decisions on the east edge, below the survivor memories
set decision_pins [ports_matching {dec_valid dec_first dec_last dec_bits* dec_tag*}]
set decision_top  [expr {$surv0_ly - $macro_gap}]
place_edge_pins $decision_pins east [expr {$decision_top - 0.96 * ([llength $decision_pins] - 1)}] $decision_top

# Core clock at the centre of the south edge, its reset and test controls east of it
set centre [expr {$die_ux / 2.0}]
place_edge_pins {clk} south $centre $centre
set core_controls [ports_matching {rst_n test_mode scan_en}]
place_edge_pins $core_controls south [expr {$centre + 0.96}] [expr {$centre + 0.96 * [llength $core_controls]}]

# Fabric clock, reset, bus and chain 7 west of the middle
set fabric_pins [concat {hclk hresetn scan_in[7] scan_out[7]} [ports_matching {ahb_h*}]]
set fabric_ux   [expr {$centre - 1.92}]
place_edge_pins $fabric_pins south [expr {$fabric_ux - 0.48 * ([llength $fabric_pins] - 1)}] $fabric_ux

# Core chains east of the tap memory
set chain_pins {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set chain_lx [expr {$tap_lx + $tap_width + $macro_gap}]
place_edge_pins $chain_pins south $chain_lx [expr {$chain_lx + 0.96 * ([llength $chain_pins] - 1)}]

# Every port must have found its edge
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 912 "floorplan: port [$bterm getName] has no edge"
  }
}
