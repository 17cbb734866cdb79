# ===========================================================================
# check_views_abstract.tcl : abstract and timing models read in OpenROAD
# ===========================================================================

# Run as: EQ_VIEWS_DIR=views EQ_LEFS="tech, cell and memory LEFs" EQ_KEEPOUT=15.0
#         openroad -exit -no_init -threads 4 scripts/check_views_abstract.tcl

proc fail {message} {
  puts "check_views: FAIL: abstract: $message"
  exit 1
}

foreach name {EQ_VIEWS_DIR EQ_LEFS EQ_KEEPOUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set views $::env(EQ_VIEWS_DIR)
set corners {ss ff}

# ===========================================================================
# Read
# ===========================================================================

proc read_views {} {
  foreach lef $::env(EQ_LEFS) {
    read_lef $lef
  }
  read_lef $::views/eq_slice.lef
  foreach corner $::corners {
    read_liberty $::views/eq_slice_$corner.lib
  }
}

if {[catch {tee -variable messages -quiet read_views} message]} {
  fail $message
}
set log [open $views/logs/check_abstract.log w]
puts $log $messages
close $log
set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL).*$} $messages]
if {[llength $problems] > 0} {
  puts [join $problems "\n"]
  fail "[llength $problems] warnings or errors reading the views"
}

set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster eq_slice]
if {$master eq "NULL"} {
  fail "eq_slice.lef holds no eq_slice macro"
}
if {[$master getType] ne "BLOCK"} {
  fail "eq_slice is of class [$master getType], not BLOCK"
}

# ===========================================================================
# Pins against the timing models
# ===========================================================================

set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    fail "pin [$mterm getName] has no shape"
  }
  dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] [$mterm getSigType]]
}

set supplies [dict create VDD POWER VSS GROUND]
dict for {name type} $supplies {
  if {![dict exists $lef_pins $name] || [lindex [dict get $lef_pins $name] 1] ne $type} {
    fail "no $type pin $name"
  }
}

# Liberty lists each bus and its bits; the bits are compared
foreach corner $corners {
  set lib_pins [dict create]
  foreach pin [get_lib_pins eq_slice_$corner/eq_slice/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  if {[dict size $lib_pins] == 0} {
    fail "eq_slice_$corner.lib holds no cell eq_slice"
  }
  foreach name [dict keys $lib_pins] {
    if {[llength [dict filter $lib_pins key "$name\\\[*"]] > 0} {
      dict unset lib_pins $name
    }
  }

  set missing {}
  set extra   {}
  set turned  {}
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
      lappend missing $name
    } elseif {![dict exists $supplies $name] && [lindex [dict get $lef_pins $name] 0] ne $direction} {
      lappend turned $name
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $lib_pins $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    fail "eq_slice.lef lacks [llength $missing] pins of eq_slice_$corner.lib: [lrange $missing 0 9]"
  }
  if {[llength $extra] > 0} {
    fail "eq_slice.lef has [llength $extra] pins that eq_slice_$corner.lib lacks: [lrange $extra 0 9]"
  }
  if {[llength $turned] > 0} {
    fail "[llength $turned] pins differ in direction between eq_slice.lef and eq_slice_$corner.lib: [lrange $turned 0 9]"
  }
}
puts [format "check_views: abstract: %d pins in eq_slice.lef and both models, supplies VDD and VSS" [dict size $lef_pins]]

# ===========================================================================
# Keep-out hole
# ===========================================================================

proc covered_area {rects region} {
  lassign $region region_lx region_ly region_ux region_uy
  set xs [list $region_lx $region_ux]
  set ys [list $region_ly $region_uy]
  foreach rect $rects {
    lassign $rect lx ly ux uy
    foreach x [list $lx $ux] {
      if {$x > $region_lx && $x < $region_ux} {
        lappend xs $x
      }
    }
    foreach y [list $ly $uy] {
      if {$y > $region_ly && $y < $region_uy} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      foreach rect $rects {
        lassign $rect lx ly ux uy
        if {$lx <= $x1 && $ux >= $x2 && $ly <= $y1 && $uy >= $y2} {
          incr area [expr {($x2 - $x1) * ($y2 - $y1)}]
          break
        }
      }
    }
  }
  return $area
}

set width   [$master getWidth]
set height  [$master getHeight]
set side    [ord::microns_to_dbu $::env(EQ_KEEPOUT)]
set block   [list 0 0 $width $height]
set hole    [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
set hole_area  [expr {$side * $side}]
set block_area [expr {$width * $height}]

set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Layers up to that of the supply pins
set top 0
foreach name [dict keys $supplies] {
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}

# M1 to M3 are left to the chip's monitor over the keep-out, and obstructed
# everywhere else. The layers above are obstructed over the whole block.
set um2 [expr {double([$tech getDbUnitsPerMicron]) ** 2}]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $top} {
    continue
  }
  set name    [$layer getName]
  set rects   [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set inside  [covered_area $rects $hole]
  set outside [expr {[covered_area $rects $block] - $inside}]
  puts [format "check_views: abstract: %-3s obstructs %7.2f um2 of the keep-out and %8.2f um2 outside it" \
    $name [expr {$inside / $um2}] [expr {$outside / $um2}]]
  if {$outside != $block_area - $hole_area} {
    fail "$name leaves part of the block outside the keep-out open"
  }
  if {$level <= 3 && $inside != 0} {
    fail "$name obstructs the keep-out"
  }
  if {$level > 3 && $inside != $hole_area} {
    fail "$name leaves the keep-out open"
  }
}

puts [format "check_views: abstract: eq_slice %.2f x %.2f um, keep-out %.1f x %.1f um open on M1 to M3 at the northeast corner" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $::env(EQ_KEEPOUT) $::env(EQ_KEEPOUT)]
