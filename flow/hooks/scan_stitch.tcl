# ===========================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ===========================================================================

# Chains 0 to 6 take the clk flops in seven strips from west to east, and
# chain 7 takes the hclk flops. Each chain runs up the west half of its area
# and back down the east half, so that both ends lie near the south edge
# where the scan ports are. The two flops of a synchronizer stay together,
# first stage then second, so that a first stage feeds nothing but its own
# second stage.

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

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

# The port at the root of a clock net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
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

# The flop that drives a net, through buffers and inverters
proc source_flop {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return NULL
    }
    set net [repeater_input $inst]
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ===========================================================================
# Flops by clock
# ===========================================================================

set domain [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk hclk}} {
    utl::error FLW 931 "scan_stitch: [$inst getName] has no clock from clk or hclk"
  }
  dict set domain $inst $root
}

# First stages take a flop of the other clock (or the taps flag, which is a
# gate of two core flops) straight into D
set first_stages {}
dict for {inst root} $domain {
  set source [source_flop [[$inst findITerm D] getNet]]
  set foreign [expr {$source ne "NULL" && [dict exists $domain $source] && [dict get $domain $source] ne $root}]
  if {$foreign || [string match */u_sync_*/meta* [$inst getName]]} {
    lappend first_stages $inst
  }
}

# Second stages follow their first stage, which then leaves the list
set second_stage [dict create]
dict for {inst root} $domain {
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source in $first_stages && [dict get $domain $source] eq $root} {
    dict set second_stage $source $inst
  }
}
foreach first $first_stages {
  if {![dict exists $second_stage $first]} {
    utl::error FLW 932 "scan_stitch: synchronizer [$first getName] has no second stage"
  }
}

# Units of one flop or one synchronizer, placed at their first flop
set units {clk {} hclk {}}
dict for {inst root} $domain {
  if {[lsearch -exact [dict values $second_stage] $inst] >= 0} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  dict lappend units $root [concat [centre $inst] [list $members]]
}

# ===========================================================================
# Chain order
# ===========================================================================

# Rows of units 2.16 um high, west half up and east half down, each row
# taken in the other direction from the one before
proc chain_order {units} {
  set band [ord::microns_to_dbu 2.16]
  set xs [lsort -integer [lmap unit $units { lindex $unit 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach unit $units {
    lassign $unit x y members
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $row $along $members]
    } else {
      lappend down [list $row [expr {-$along}] $members]
    }
  }
  set order {}
  set up   [lsort -integer -index 0 [lsort -integer -index 1 $up]]
  set down [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]]
  foreach entry [concat $up $down] {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

# Seven strips of equal flop count across the core clock's flops
set core_units [lsort -integer -index 0 [dict get $units clk]]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 2]]
}
set chains {}
set strip {}
set count 0
foreach unit $core_units {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= $core_flops * ([llength $chains] + 1) / 7.0 && [llength $chains] < 6} {
    lappend chains [chain_order $strip]
    set strip {}
  }
}
lappend chains [chain_order $strip]
lappend chains [chain_order [dict get $units hclk]]

# ===========================================================================
# Stitching
# ===========================================================================

# scan_out carries a tied-low placeholder from the RTL. The chain drives the
# port's buffers in its place, and the tie cell goes.
proc replace_placeholder {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set out_net [$bterm getNet]
  set load_pin $bterm
  while {1} {
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 933 "scan_stitch: $port_name has no driver"
    }
    set tie [$driver getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      break
    }
    if {![string match BUF* [[$tie getMaster] getName]]} {
      utl::error FLW 934 "scan_stitch: $port_name is driven by [$tie getName], not by a tie cell"
    }
    set load_pin [$tie findITerm A]
    set out_net [$load_pin getNet]
  }
  $load_pin disconnect
  if {$load_pin eq $bterm} {
    add_port_buffer $bterm $net
  } else {
    $load_pin connect $net
  }
  if {[$out_net getITermCount] == 1 && [$out_net getBTermCount] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $out_net
  }
}

# The flow buffers ports before the chains exist and leaves a tied output
# alone, so a scan output gets its buffer here, placed beside its pin
proc add_port_buffer {bterm net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(EQ_PORT_BUFFER)]
  set name   [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "output_$name"]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  set pin_box  [$bterm getBBox]
  set core_box [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core_box xMin]), [$core_box xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  replace_placeholder "scan_out\[$index\]" $net
  utl::info FLW 935 "scan_stitch: chain $index, [llength $chain] flops on [dict get $domain [lindex $chain 0]]"
  incr index
}
