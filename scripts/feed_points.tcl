# ===========================================================================
# feed_points.tcl : supply feed points under the chip's bumps
# ===========================================================================

# Run as: EQ_DB=6_final.odb EQ_OUT=signoff/eq_slice.feed.toml openroad -exit -no_init scripts/feed_points.tcl
#
# The chip's bumps over a slice are 16 um pads on a 21.6 um checkerboard of
# VDD and VSS, with the VDD pads centred on the slice's VDD straps of M9.
# Every M9 strap of a pad's own net that passes under the pad is fed along
# the pad's height, at points 2 um apart. Pads that overhang the die are left
# out, so the edges are fed less than they would be in the chip.

proc give_up {message} {
  puts "feed_points: FAIL: $message"
  exit 1
}

foreach name {EQ_DB EQ_OUT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
if {[catch {read_db $::env(EQ_DB)} message]} {
  give_up "cannot read $::env(EQ_DB): $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bump_pitch 21.6
set pad_size   16.0
set point_step 2.0

# ===========================================================================
# M9 straps
# ===========================================================================

proc strap_centres {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    give_up "no net $net_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$box getDY] < 10 * [$box getDX]} {
        give_up "$net_name has an M9 shape that is not a vertical strap"
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $centres] == 0} {
    give_up "$net_name has no M9 strap"
  }
  return [lsort -real -unique $centres]
}

set straps(VDD) [strap_centres $block VDD]
set straps(VSS) [strap_centres $block VSS]

# ===========================================================================
# Pads and points
# ===========================================================================

set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set half [expr {$pad_size / 2.0}]
set origin_x [lindex $straps(VDD) 0]

foreach net_name {VDD VSS} {
  set points($net_name) {}
}
for {set row 0} {$row * $bump_pitch - $half <= $die_uy} {incr row} {
  set pad_y [expr {$die_ly + $row * $bump_pitch}]
  if {$pad_y - $half < $die_ly || $pad_y + $half > $die_uy} {
    continue
  }
  for {set column 0} {$origin_x + $column * $bump_pitch - $half <= $die_ux} {incr column} {
    set pad_x [expr {$origin_x + $column * $bump_pitch}]
    if {$pad_x - $half < $die_lx || $pad_x + $half > $die_ux} {
      continue
    }
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    foreach strap_x $straps($net_name) {
      if {abs($strap_x - $pad_x) > $half} {
        continue
      }
      for {set y [expr {$pad_y - $half}]} {$y <= $pad_y + $half + 1e-6} {set y [expr {$y + $point_step}]} {
        lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap_x $y]
      }
    }
  }
}

# ===========================================================================
# Sign-off table
# ===========================================================================

set out [open $::env(EQ_OUT) w]
puts $out "# Supply feed points under the chip's bumps, written by scripts/feed_points.tcl"
puts $out "# from the routed database. Do not edit: run `make feed-points` again."
puts $out ""
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  if {[llength $points($net_name)] == 0} {
    give_up "no pad of $net_name lies on the die"
  }
  puts $out "sources.$net_name = \["
  puts $out "  [join $points($net_name) ",\n  "]"
  puts $out "\]"
  puts "feed_points: $net_name fed at [llength $points($net_name)] points"
}
close $out
