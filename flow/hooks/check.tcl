# ===========================================================================
# check.tcl : stop the flow on constraint, macro or supply faults
# ===========================================================================

set block    [ord::get_db_block]
set failures {}

# ===========================================================================
# Constraints
# ===========================================================================

# The stage's SDC is the one OpenSTA wrote, without what matched nothing, so
# the project's SDC is read again here and every warning counts.
sta::redirect_string_begin
read_sdc $::env(EQ_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA-[0-9]+} $line]} {
    lappend failures "constraints: $line"
  }
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  foreach line [lrange [split $messages "\n"] 0 20] {
    lappend failures "constraints: $line"
  }
}

# ===========================================================================
# Memories
# ===========================================================================

set core [$block getCoreArea]
set die  [$block getDieArea]
set keepout [ord::microns_to_dbu $::env(EQ_KEEPOUT)]
set keepout_box [list [expr {[$die xMax] - $keepout}] [expr {[$die yMax] - $keepout}] [$die xMax] [$die yMax]]

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  lappend failures "memories: [llength $macros] found, expected 4"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "memories: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "memories: $name lies outside the core"
  }
  if {[overlap [corners $box] $keepout_box]} {
    lappend failures "memories: $name enters the corner keep-out"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      lappend failures "memories: $name overlaps [$other getName]"
    }
  }
}

# ===========================================================================
# Supplies
# ===========================================================================

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# The platform leaves M8 and M9 without resistance, which the grid check
# refuses; these are the extraction rules' values. Cells are not yet legal
# on their rows here, so the grid is checked with the memories and taps only.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "supplies: $net_name: $message"
  }
}

# ===========================================================================
# Verdict
# ===========================================================================

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "check: $failure"
  }
  utl::error FLW 941 "check: [llength $failures] faults"
}
utl::info FLW 942 "check: constraints, memories and supplies are clean"
