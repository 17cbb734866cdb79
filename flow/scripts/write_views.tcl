# ===========================================================================
# write_views.tcl : hand-off views from the routed database
# ===========================================================================

set view    $::env(EQ_VIEW)
set out_dir $::env(EQ_VIEWS_DIR)

if {$view ni {abstract shift ss ff}} {
  error "write_views: unknown view '$view'"
}
if {[llength $::env(EQ_LIBS)] == 0} {
  error "write_views: no Liberty files for $view"
}

# ===========================================================================
# Design, constraints and parasitics
# ===========================================================================

foreach lib $::env(EQ_LIBS) {
  read_liberty $lib
}
read_db $::env(EQ_DB)

set ::SIGNOFF_MODE     [expr {$view eq "shift" ? "shift" : "func"}]
set ::clock_tree_built 1

# The models are written without the port drivers. write_timing_model
# would count the clock port's driver into every arc, and the top adds its
# own drivers.
if {$view in {ss ff}} {
  set ::EQ_VIEW_NO_DRIVER 1
}

# The timing sessions read the parasitics after the constraints and write
# the model before any report. Once the design had been timed with its
# parasitics, the model's output tables kept the old port load and came out
# 13 to 45 ps slow. The constraint sessions read the parasitics first, so
# that the port budgets take the same reference registers as in sign-off.
if {$view in {abstract shift}} {
  read_spef $::env(EQ_SPEF)
  read_sdc  $::env(EQ_SDC)
} else {
  read_sdc  $::env(EQ_SDC)
  read_spef $::env(EQ_SPEF)
}
set_propagated_clock [all_clocks]
report_parasitic_annotation

# ===========================================================================
# Views
# ===========================================================================

if {$view eq "abstract"} {
  # Taps, decaps and fillers have supply pins only. The logical netlist
  # leaves them out, and the one with supplies keeps every instance.
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $out_dir/eq_slice.v
  write_verilog -include_pwr_gnd                $out_dir/eq_slice.pg.v

  write_sdc -no_timestamp $out_dir/eq_slice_func.sdc

  set tech  [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set die_rect [list 0 0 [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]

  # Corner keep-out
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend keepouts $box
    }
  }
  if {[llength $keepouts] != 1} {
    error "write_views: [llength $keepouts] hard placement blockages in the northeast corner, expected one keep-out"
  }
  set keepout [lindex $keepouts 0]
  set keepout_rect [list [expr {[$keepout xMin] - [$die xMin]}] [expr {[$keepout yMin] - [$die yMin]}] \
                         [expr {[$keepout xMax] - [$die xMin]}] [expr {[$keepout yMax] - [$die yMin]}]]

  # Layers kept free there, and the vias between them
  set free_layers {}
  set free_top    0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] &&
        [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
      lappend free_layers [[$box getTechLayer] getName]
      set free_top [expr {max($free_top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  if {[llength $free_layers] == 0} {
    error "write_views: no routing obstruction over the keep-out"
  }
  foreach layer [$tech getLayers] {
    set lower [$layer getLowerLayer]
    set upper [$layer getUpperLayer]
    if {[$layer getType] eq "CUT" && $lower ne "NULL" && $upper ne "NULL" &&
        [$lower getName] in $free_layers && [$upper getName] in $free_layers} {
      lappend free_layers [$layer getName]
    }
  }

  # Implant and well layers
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {IMPLANT MASTERSLICE}} {
      lappend free_layers [$layer getName]
    }
  }

  # write_abstract_lef obstructs every layer over the whole block. The
  # keep-out is cut out of the obstructions on its free layers afterwards,
  # because the monitor that the chip places there has its own cells and
  # routes on them.
  write_abstract_lef -bloat_occupied_layers $out_dir/logs/eq_slice_full.lef

  lassign [lmap value $keepout_rect {ord::dbu_to_microns $value}] hole_lx hole_ly hole_ux hole_uy
  set input  [open $out_dir/logs/eq_slice_full.lef]
  set output [open $out_dir/eq_slice.lef w]
  puts $output "# eq_slice abstract, written by make views (flow/scripts/write_views.tcl)"
  set in_obs 0
  set layer  ""
  foreach line [split [read -nonewline $input] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && $layer in $free_layers} {
      if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent lx ly ux uy]} {
        error "write_views: cannot cut the keep-out from '$line'"
      }
      if {$ux <= $hole_lx || $lx >= $hole_ux || $uy <= $hole_ly || $ly >= $hole_uy} {
        puts $output $line
        continue
      }
      set pieces {}
      if {$ly < $hole_ly} {
        lappend pieces [list $lx $ly $ux $hole_ly]
      }
      if {$uy > $hole_uy} {
        lappend pieces [list $lx $hole_uy $ux $uy]
      }
      set band_ly [expr {max($ly, $hole_ly)}]
      set band_uy [expr {min($uy, $hole_uy)}]
      if {$lx < $hole_lx} {
        lappend pieces [list $lx $band_ly $hole_lx $band_uy]
      }
      if {$ux > $hole_ux} {
        lappend pieces [list $hole_ux $band_ly $ux $band_uy]
      }
      foreach piece $pieces {
        puts $output "${indent}RECT  [join $piece] ;"
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output

  # Read back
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

  read_lef $out_dir/eq_slice.lef
  set abstract [[ord::get_db] findMaster eq_slice]
  if {$abstract eq "NULL"} {
    error "write_views: eq_slice.lef holds no eq_slice macro"
  }
  set obstructions [dict create]
  foreach box [$abstract getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Layers above, up to the top of the power grid
  set grid_top 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set grid_top [expr {max($grid_top, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
  }
  set covered_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > $free_top && [$layer getRoutingLevel] <= $grid_top} {
      lappend covered_layers [$layer getName]
    }
  }

  lassign $keepout_rect lx ly ux uy
  set keepout_area [expr {($ux - $lx) * ($uy - $ly)}]
  lassign $die_rect lx ly ux uy
  set die_area [expr {($ux - $lx) * ($uy - $ly)}]
  set failures {}
  set um2 [expr {double([$tech getDbUnitsPerMicron]) ** 2}]
  foreach layer $free_layers {
    if {![dict exists $obstructions $layer]} {
      if {[[$tech findLayer $layer] getType] eq "ROUTING"} {
        lappend failures "$layer has no obstruction"
      }
      continue
    }
    set rects [dict get $obstructions $layer]
    set inside  [covered_area $rects $keepout_rect]
    set outside [expr {[covered_area $rects $die_rect] - $inside}]
    puts [format "abstract: %-4s obstructs %7.2f um2 of the keep-out and %8.2f um2 outside it" \
      $layer [expr {$inside / $um2}] [expr {$outside / $um2}]]
    if {$inside > 0} {
      lappend failures "$layer obstructs the keep-out"
    }
    if {$outside != $die_area - $keepout_area} {
      lappend failures "$layer leaves part of the block outside the keep-out open"
    }
  }
  foreach layer $covered_layers {
    set inside [expr {[dict exists $obstructions $layer] ? [covered_area [dict get $obstructions $layer] $keepout_rect] : 0}]
    puts [format "abstract: %-4s obstructs %7.2f um2 of the keep-out" $layer [expr {$inside / $um2}]]
    if {$inside != $keepout_area} {
      lappend failures "$layer leaves the keep-out open"
    }
  }
  if {[llength $covered_layers] == 0 || [llength $failures] > 0} {
    file delete $out_dir/eq_slice.lef
    error "write_views: abstract keep-out: [join $failures {, }]"
  }
} elseif {$view eq "shift"} {
  write_sdc -no_timestamp $out_dir/eq_slice_shift.sdc
} else {
  write_timing_model -library_name eq_slice_$view -cell_name eq_slice $out_dir/logs/eq_slice_${view}_written.lib

  # write_timing_model leaves the derates out. The chip's derates reach the
  # model's delays but not its setup and hold, which came out up to 18 ps
  # optimistic at SS and 10 ps at FF. They are replaced by the derated
  # values timed here: data delay from the port, less the clock latency,
  # plus the check. A port that the constraints time only by an exception
  # (rst_n) keeps the written values.
  set constraints [dict create]
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {check delay} {setup max hold min} {
        foreach path [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 20 -endpoint_path_count 2] {
          if {![$path is_check]} {
            continue
          }
          set clock_pin [get_full_name [lindex [get_property [$path target_clk] sources] 0]]
          set points    [get_property $path points]
          set data      [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set latency   [sta::time_sta_ui [$path target_clk_delay]]
          set margin    [sta::time_sta_ui [$path margin]]
          set value     [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
          set key       [list $port_name $clock_pin $check $transition]
          if {![dict exists $constraints $key] || $value > [dict get $constraints $key]} {
            dict set constraints $key $value
          }
        }
      }
    }
  }

  set input    [open $out_dir/logs/eq_slice_${view}_written.lib]
  set output   [open $out_dir/eq_slice_$view.lib w]
  puts $output "/* eq_slice timing model, written by make views (flow/scripts/write_views.tcl) */"
  set replaced 0
  set kept     {}
  set check    ""
  foreach line [split [read -nonewline $input] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> transition]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")[^"]*("\);\s*)$} $line -> head tail]} {
      set key [list $pin $related $check $transition]
      if {[dict exists $constraints $key]} {
        set line [format "%s%.5f%s" $head [dict get $constraints $key] $tail]
        incr replaced
      } else {
        lappend kept "$pin $check $transition"
      }
    }
    puts $output $line
  }
  close $input
  close $output
  puts "write_views: $replaced setup and hold values of eq_slice_$view.lib replaced by derated ones"
  puts "write_views: [llength $kept] kept as written, without a timed check: [join $kept {, }]"

  # Worst paths, for the log
  report_checks -path_delay max -group_path_count 1
  report_checks -path_delay min -group_path_count 1

  # Early clock-to-output, which write_timing_model does not write
  source [file join [file dirname [file normalize [info script]]] write_early_model.tcl]
}
