# ===========================================================================
# check_floorplan.tcl : placed database against the floorplan targets
# ===========================================================================

# Run as: EQ_DB=placed.odb openroad -exit -no_init scripts/check_floorplan.tcl

set failures {}
set notes    {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc give_up {message} {
  puts "check_floorplan: FAIL: $message"
  exit 1
}

# ===========================================================================
# Targets
# ===========================================================================

set target_utilization 0.54
set target_aspect      1.4
set target_keepout     15.0

# The frozen outline is sized from the netlist at 54%. A netlist that grows
# by more than a point eats the placement margin below the ceiling, and one
# that shrinks by more than a point leaves the outline oversized.
set utilization_above 0.01
set utilization_below 0.01
set aspect_slack      0.03

# Scan flops, port buffers and timing repair add to the cells after the
# outline is set. Past 65% of the free area legalization starts to cost
# timing, so that is the ceiling for a placed database.
set placed_ceiling 0.65

# ===========================================================================
# Inputs
# ===========================================================================

if {![info exists ::env(EQ_DB)] || ![file readable $::env(EQ_DB)]} {
  give_up "no readable database in EQ_DB"
}
if {[info exists ::env(EQ_ROOT)]} {
  set root $::env(EQ_ROOT)
} else {
  set root [file dirname [file dirname [file normalize [info script]]]]
}
set config_file [file join $root flow config.mk]
if {![file readable $config_file]} {
  give_up "no readable flow settings in $config_file"
}

# Routing layers from the specification's limits
set limits_file [file join $root signoff eq_slice.limits.toml]
if {![file readable $limits_file]} {
  give_up "no readable limits in $limits_file"
}
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> signal_top] ||
    ![regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_top]} {
  give_up "the limits give no top_layer and top_supply_layer"
}

if {[catch {read_db $::env(EQ_DB)} message]} {
  give_up "cannot read $::env(EQ_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(EQ_DB) holds no design"
}
set tech [[ord::get_db] getTech]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ===========================================================================
# Flow settings
# ===========================================================================

set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

foreach {name expected} [list EQ_KEEPOUT $target_keepout MAX_ROUTING_LAYER $signal_top] {
  if {![dict exists $settings $name]} {
    fail "settings: $name is not set in flow/config.mk"
  } elseif {[string is double -strict $expected] ? [dict get $settings $name] != $expected : [dict get $settings $name] ne $expected} {
    fail "settings: $name is [dict get $settings $name], the target is $expected"
  }
}
if {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} {
  fail "settings: MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER], signals start on M1 or M2"
}

foreach name {EQ_DIE_AREA EQ_CORE_AREA} {
  if {![dict exists $settings $name] || [llength [dict get $settings $name]] != 4} {
    fail "settings: $name in flow/config.mk does not give four coordinates"
    dict set settings $name {0 0 0 0}
  }
}

# ===========================================================================
# Outline and utilization
# ===========================================================================

# The die and core are the frozen settings, to the nanometre
foreach {name box} [list EQ_DIE_AREA [$block getDieArea] EQ_CORE_AREA [$block getCoreArea]] {
  set actual [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach value $actual frozen [dict get $settings $name] {
    if {abs($value - $frozen) > 0.001} {
      fail "outline: the database gives $actual, the frozen $name is [dict get $settings $name]"
      break
    }
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_ux  [um [$die xMax]]
set die_uy  [um [$die yMax]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  give_up "the database has no core area"
}

set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $aspect_slack} {
  fail [format "outline: aspect %.3f, the target is %.2f" $aspect $target_aspect]
}

# ===========================================================================
# Spare cells
# ===========================================================================

# Spares (spare_cNN_rNN_KIND, ties included) are added after global
# placement and are part of the starting utilization. A placed database
# holds about one for every hundred other logic cells. Repair and the
# clock tree add cells later, so the floor is below one percent.
set spare_share_floor   0.0075
set spare_share_ceiling 0.015

set spare_area  0.0
set spare_count 0
set spare_kinds [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_c[0-9]+_r[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind]} {
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr spare_kinds $kind
    if {$kind ne "tie"} {
      incr spare_count
    }
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr logic_cells
  }
}

# ===========================================================================
# Starting utilization
# ===========================================================================

# The outline hook records the synthesized cell area in the frozen core
set property [odb::dbDoubleProperty_find $block eq_synth_cell_area]
if {$property eq "NULL"} {
  fail "outline: the database carries no synthesized cell area (eq_synth_cell_area)"
} else {
  set synth_utilization  [expr {[$property getValue] / $core_area}]
  set outline_utilization [expr {([$property getValue] + $spare_area) / $core_area}]
  lappend notes [format "outline: %.1f%% of the frozen core at synthesis, spares add %.1f um2 (%.2f points), %.1f%% with them, target %.0f%%" \
    [expr {100 * $synth_utilization}] $spare_area [expr {100 * $spare_area / $core_area}] \
    [expr {100 * $outline_utilization}] [expr {100 * $target_utilization}]]
  if {$outline_utilization > $target_utilization + $utilization_above ||
      $outline_utilization < $target_utilization - $utilization_below} {
    fail [format "outline: %.1f%% of the core at synthesis with the spares, the target is %.0f%%, from %.0f%% to %.0f%% allowed" \
      [expr {100 * $outline_utilization}] [expr {100 * $target_utilization}] \
      [expr {100 * ($target_utilization - $utilization_below)}] [expr {100 * ($target_utilization + $utilization_above)}]]
  }
}

set keepout_lx [expr {$die_ux - $target_keepout}]
set keepout_ly [expr {$die_uy - $target_keepout}]

set cell_area  0.0
set macro_area 0.0
set placed     0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      incr placed
    } else {
      incr unplaced
    }
  }
}
set keepout_in_core [expr {max(0.0, $core_ux - $keepout_lx) * max(0.0, $core_uy - $keepout_ly)}]
set free_area [expr {$core_area - $macro_area - $keepout_in_core}]
set placed_utilization [expr {$cell_area / $free_area}]
lappend notes [format "utilization: cells %.1f um2 over %.1f um2 free, %.1f%%; with memories %.1f%% of the core" \
  $cell_area $free_area [expr {100 * $placed_utilization}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$placed_utilization > $placed_ceiling} {
  fail [format "utilization: cells fill %.1f%% of the free area, the ceiling is %.0f%%" \
    [expr {100 * $placed_utilization}] [expr {100 * $placed_ceiling}]]
}
set is_placed [expr {$placed > 0 && $unplaced == 0}]
if {$placed > 0 && $unplaced > 0} {
  fail "placement: $unplaced cells are not placed"
}

# ===========================================================================
# Corner keep-out
# ===========================================================================

proc overlaps {box lx ly ux uy} {
  return [expr {[um [$box xMin]] < $ux && $lx < [um [$box xMax]] && [um [$box yMin]] < $uy && $ly < [um [$box yMax]]}]
}

foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_lx $keepout_ly $die_ux $die_uy]} {
    fail "keep-out: row [$row getName] enters it"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout_lx $keepout_ly $die_ux $die_uy]} {
    fail "keep-out: [$inst getName] lies in it"
  }
}

proc covers {box lx ly ux uy} {
  return [expr {[um [$box xMin]] <= $lx + 0.001 && [um [$box yMin]] <= $ly + 0.001 && [um [$box xMax]] >= $ux - 0.001 && [um [$box yMax]] >= $uy - 0.001}]
}

foreach layer_name {M1 M2 M3} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name && [covers [$obstruction getBBox] $keepout_lx $keepout_ly $die_ux $die_uy]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "keep-out: no $layer_name routing blockage covers it"
  }
}
set covered 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout_lx $keepout_ly $die_ux $die_uy]} {
    set covered 1
  }
}
if {!$covered} {
  fail "keep-out: no placement blockage covers it"
}

# ===========================================================================
# Pins
# ===========================================================================

# Edge of a port from its pin shapes: the die side that it touches
proc port_edge {bterm} {
  global die_ux die_uy
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[um [$box xMin]] <= 0.001}           { lappend edges west }
      if {[um [$box xMax]] >= $die_ux - 0.001} { lappend edges east }
      if {[um [$box yMin]] <= 0.001}           { lappend edges south }
      if {[um [$box yMax]] >= $die_uy - 0.001} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

proc expected_edge {name} {
  switch -glob -- $name {
    smp_*   { return west }
    phase*  { return north }
    dec_*   { return east }
    default { return south }
  }
}

set side_layers {west M4 east M4 north M5 south M5}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_top} {
          fail "pins: supply $name has a pin on [[$box getTechLayer] getName], not $supply_top"
        }
      }
    }
    continue
  }
  set edges [port_edge $bterm]
  set expected [expected_edge $name]
  if {[llength $edges] == 0} {
    fail "pins: $name is not on the die edge"
    continue
  }
  if {$edges ne $expected} {
    fail "pins: $name is on the $edges edge, expected $expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne [dict get $side_layers $expected]} {
        fail "pins: $name is on $layer, expected [dict get $side_layers $expected]"
      }
      if {$expected eq "north" && [um [$box xMax]] > $keepout_lx} {
        fail "pins: $name is not west of the keep-out"
      }
    }
  }
}

# ===========================================================================
# Memories
# ===========================================================================

proc memory {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "memories: [llength $found] instances of $master_name match $pattern"
    return NULL
  }
  return [lindex $found 0]
}

proc near {a b} { return [expr {abs($a - $b) <= 0.05}] }

set coef_mem  [memory fakeram7_128x64 *u_coef_mem*]
set tap_mem   [memory fakeram7_64x21  *u_tap_mem*]
set surv_mem0 [memory fakeram7_64x21  *u_surv_mem0*]
set surv_mem1 [memory fakeram7_64x21  *u_surv_mem1*]

foreach inst [list $coef_mem $tap_mem $surv_mem0 $surv_mem1] {
  if {$inst ne "NULL" && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "memories: [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# The memories' pins lie on their west edge: R0 faces them west, MY east
if {$coef_mem ne "NULL"} {
  set box [$coef_mem getBBox]
  if {[$coef_mem getOrient] ne "MY"} {
    fail "memories: coefficient memory is [$coef_mem getOrient], expected MY (pins east)"
  }
  if {![near [um [$box xMin]] $core_lx] || ![near [um [$box yMax]] $core_uy]} {
    fail "memories: coefficient memory is not flush with the core's northwest corner"
  }
}
if {$tap_mem ne "NULL"} {
  set box [$tap_mem getBBox]
  if {[$tap_mem getOrient] ni {R0 R270 MXR90}} {
    fail "memories: tap memory is [$tap_mem getOrient], its pins do not face north or west"
  }
  if {![near [um [$box yMin]] $core_ly]} {
    fail "memories: tap memory is not on the south edge of the core"
  }
  set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  if {$centre < $core_lx + $core_width / 3.0 || $centre > $core_lx + 2.0 * $core_width / 3.0} {
    fail "memories: tap memory is not under the middle third, where the FFE is"
  }
}
if {$surv_mem0 ne "NULL" && $surv_mem1 ne "NULL"} {
  foreach inst [list $surv_mem0 $surv_mem1] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "memories: [$inst getName] is [$inst getOrient], expected R0 (pins west)"
    }
    if {![near [um [$box xMax]] $core_ux]} {
      fail "memories: [$inst getName] is not flush with the east edge of the core"
    }
    if {[um [$box yMax]] > $keepout_ly} {
      fail "memories: [$inst getName] is not below the keep-out"
    }
  }
  set upper [expr {[um [[$surv_mem1 getBBox] yMin]] > [um [[$surv_mem0 getBBox] yMin]] ? $surv_mem1 : $surv_mem0}]
  set lower [expr {$upper eq $surv_mem1 ? $surv_mem0 : $surv_mem1}]
  if {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]] > 5.0 || [um [[$upper getBBox] yMax]] < $keepout_ly - 5.0} {
    fail "memories: survivor memories are not stacked just below the keep-out"
  }
}

# ===========================================================================
# Routing layers
# ===========================================================================

set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set router_top [$block getMaxRoutingLayer]
if {$router_top > $top_level} {
  fail "routing: the database allows signal routing up to level $router_top, above $signal_top"
}

# Layers that a routed signal wire uses, from its path codes
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {1} {
    set code [$decoder next]
    if {$code == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      lappend layers [$decoder getLayer]
    }
  }
  return [lsort -unique $layers]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {[$layer getRoutingLevel] > $top_level} {
        fail "routing: signal net [$net getName] is routed on [$layer getName], above $signal_top"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "routing: signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "routing: port [$bterm getName] is on [[$box getTechLayer] getName], above $signal_top"
      }
    }
  }
}

# ===========================================================================
# Scan chains
# ===========================================================================

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [repeater_input $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs reached from a net, through buffers that repair may add
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend found $inst
        } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# Before stitching, each scan flop's SI takes its own QN
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne [[$inst findITerm QN] getNet]} {
      incr stitched
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name] && !([string match {u_reset_sync/*} [$inst getName]] && [string match DFFASRHQN* $master_name])} {
    fail "scan: [$inst getName] ($master_name) is not a scan flop"
  }
}

if {[llength $scan_flops] == 0} {
  fail "scan: the design has no scan flops"
} elseif {$stitched == 0 && !$is_placed} {
  lappend notes "scan: [llength $scan_flops] scan flops, chains not stitched before placement"
} else {
  # Follow each chain from its scan_in through SI and QN to its scan_out
  set seen [dict create]
  for {set chain 0} {$chain < 8} {incr chain} {
    set expected_clock [expr {$chain < 7 ? "clk" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last NULL
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        fail "scan: chain $chain forks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $seen $flop]} {
        fail "scan: [$flop getName] is in chains [dict get $seen $flop] and $chain"
        break
      }
      dict set seen $flop $chain
      set clock [clock_root [[$flop findITerm CLK] getNet]]
      if {$clock ne $expected_clock} {
        fail "scan: chain $chain ($expected_clock) holds [$flop getName] on '$clock'"
      }
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    }
    # The chain must reach its scan_out, through port buffers at most
    set reaches 0
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    for {set depth 0} {$depth < 8 && $out_net ne "NULL"} {incr depth} {
      if {$out_net eq $net} {
        set reaches 1
        break
      }
      set driver [$out_net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        break
      }
      set out_net [repeater_input [$driver getInst]]
    }
    if {!$reaches} {
      fail "scan: chain $chain does not end on scan_out\[$chain\]"
    }
    if {$length == 0} {
      fail "scan: chain $chain is empty"
    }
    if {$last ne "NULL" && [string match */u_sync_*/meta* [$last getName]]} {
      fail "scan: chain $chain ends on the synchronizer first stage [$last getName]"
    }
    lappend notes "scan: chain $chain, $length flops on $expected_clock"
  }
  foreach flop $scan_flops {
    if {![dict exists $seen $flop]} {
      fail "scan: [$flop getName] is on no chain"
    }
  }
  # A synchronizer's first stage feeds its own second stage and nothing
  # else, through hold buffers at most
  foreach flop $scan_flops {
    if {![string match */u_sync_*/meta* [$flop getName]]} {
      continue
    }
    set loads {}
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_repeater $load]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        } else {
          lappend loads $load
        }
      }
    }
    set owner [string range [$flop getName] 0 [string last /meta [$flop getName]]]
    foreach load $loads {
      if {![string match "${owner}*" [$load getName]]} {
        fail "scan: first stage [$flop getName] also feeds [$load getName]"
      }
    }
  }
}

# ===========================================================================
# Spare cells, as placed
# ===========================================================================

# A spare is free while its data inputs are on a tie cell, and a free gate
# and every tie cell stay dont_touch. A spare flop is a scan flop on a
# chain (traced above), with its clock from clk (dffc) or hclk (dffh) and
# its scan enable from scan_en. It is never dont_touch, so that the tree
# builder can take its clock pin.
proc tied_input {iterm} {
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && ![tied_input $iterm]} {
      return 1
    }
  }
  return 0
}

if {$spare_count == 0} {
  if {$is_placed} {
    fail "spares: the placed database holds none"
  } else {
    lappend notes "spares: none before placement"
  }
} else {
  set share [expr {double($spare_count) / max(1, $logic_cells)}]
  set mix [join [lmap kind [lsort [dict keys $spare_kinds]] { list $kind [dict get $spare_kinds $kind] }] ", "]
  lappend notes [format "spares: %d cells, %.2f%% of %d other logic cells (%s)" \
    $spare_count [expr {100 * $share}] $logic_cells $mix]
  if {$share < $spare_share_floor || $share > $spare_share_ceiling} {
    fail [format "spares: %d cells are %.2f%% of the logic cells, from %.2f%% to %.1f%% allowed" \
      $spare_count [expr {100 * $share}] [expr {100 * $spare_share_floor}] [expr {100 * $spare_share_ceiling}]]
  }
  set used 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set name   [$inst getName]
    set master [$inst getMaster]
    set is_flop [$master isSequential]
    if {$is_flop && [$inst isDoNotTouch]} {
      fail "spares: flop $name is dont_touch, which stops the tree builder"
    }
    if {$is_flop && ![string match SDFH* [$master getName]]} {
      fail "spares: flop $name is not a scan flop ([$master getName])"
    } elseif {$is_flop} {
      if {![info exists seen] || ![dict exists $seen $inst]} {
        fail "spares: flop $name is on no scan chain"
      }
      if {[clock_root [[$inst findITerm SE] getNet]] ne "scan_en"} {
        fail "spares: flop $name has no scan enable from scan_en"
      }
    }
    if {[string match *_tie $name]} {
      if {![$inst isDoNotTouch]} {
        fail "spares: tie cell $name is not dont_touch"
      }
      continue
    }
    if {$is_flop} {
      set expected_clock [expr {[string match *_dffh $name] ? "hclk" : "clk"}]
      if {[clock_root [[$inst findITerm CLK] getNet]] ne $expected_clock} {
        fail "spares: flop $name is not clocked from $expected_clock"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        fail "spares: input $name/[[$iterm getMTerm] getName] is open"
      }
    }
    if {[spare_in_use $inst]} {
      incr used
      continue
    }
    if {!$is_flop && ![$inst isDoNotTouch]} {
      fail "spares: gate $name is not dont_touch"
    }
  }
  lappend notes "spares: $used in use by an ECO"
}

# ===========================================================================
# Verdict
# ===========================================================================

foreach note $notes {
  puts "check_floorplan: $note"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_floorplan: FAIL: $failure"
  }
  puts "check_floorplan: [llength $failures] items failed"
  exit 1
}
puts "check_floorplan: pass"
