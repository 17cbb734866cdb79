# ===========================================================================
# spares.tcl : nearest free spare cell for metal-only ECOs
# ===========================================================================

# Spares are named spare_cNN_rNN_KIND by the placement hook, with KIND one
# of nand2, nor2, inv, buf, aoi21, oai21, bufx8, dffc (a scan flop on clk),
# dffh (a scan flop on hclk) and tie.

proc spare_kind {inst} {
  if {[regexp {^spare_c[0-9]+_r[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind]} {
    return $kind
  }
  return ""
}

proc spare_matches {inst what} {
  set kind [spare_kind $inst]
  if {$kind eq "" || $kind eq "tie"} {
    return 0
  }
  if {$kind eq $what || [regexp "^${what}\[a-z0-9\]+\$" $kind]} {
    return 1
  }
  return [string match $what [[$inst getMaster] getName]]
}

# A spare is free while its data inputs are on its tie cell. The clock and
# scan pins of a flop stay on the tree and the chain.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_c*_r*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Name of the free spare nearest to X Y (um, from the cell's centre), or ""
# when none is left. WHAT is a kind, a kind without its index (dff) or a
# master name, which may hold * (NAND2x1*). Spares in TAKEN are passed
# over, so that one ECO can pick several before it connects any.
proc spare_nearest {what x y {taken {}}} {
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_matches $inst $what] || [$inst getName] in $taken || ![spare_is_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x) +
                        abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  return $best
}

# The spare leaves dont_touch and its tie cell, ready to be connected
proc spare_claim {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [spare_kind $inst] in {"" tie}} {
    utl::error FLW 1011 "spare_claim: $name is not a spare cell"
  }
  if {![spare_is_free $inst]} {
    utl::error FLW 1012 "spare_claim: $name is already in use"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      $iterm disconnect
    }
  }
  return $inst
}
