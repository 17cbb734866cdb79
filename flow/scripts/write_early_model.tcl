# ===========================================================================
# write_early_model.tcl : early timing model, own step beside write_timing_model
# ===========================================================================

# write_timing_model takes every clock-to-output arc from the late paths and
# has no option for the early ones. This step copies the late model of the
# session and moves each clock-to-output table by the early less the late
# arrival at its output. Both arrivals are timed as the model writer times
# them, without derates and without the port loads. The chip reads the copy
# with read_liberty -min and the late model with read_liberty -max. The
# output transition tables are the late ones.
#
# write_views.tcl sources this in the ss and ff sessions once the late model
# is complete. The session has no derates afterwards.

set late_lib   $out_dir/eq_slice_$view.lib
set early_lib  $out_dir/eq_slice_${view}_early.lib
set early_name eq_slice_${view}_early

# ===========================================================================
# Early less late arrival
# ===========================================================================

unset_timing_derate
set_load -pin_load 0 [all_outputs]

set shifts [dict create]
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  foreach clock [all_clocks] {
    set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
    foreach transition {rise fall} {
      set arrivals {}
      foreach delay {min max} {
        set paths  [find_timing_paths -from $clock -${transition}_to $port -path_delay $delay -group_path_count 20 -endpoint_path_count 2]
        set values [lmap path $paths {get_property [lindex [get_property $path points] end] arrival}]
        if {[llength $values] > 0} {
          lappend arrivals [tcl::mathfunc::$delay {*}$values]
        }
      }
      if {[llength $arrivals] == 2} {
        lassign $arrivals early late
        if {$early > $late} {
          error "write_early_model: $port_name $transition from $clock_pin arrives early at $early ps, after the late $late ps"
        }
        dict set shifts [list $port_name $clock_pin $transition] [expr {$early - $late}]
      }
    }
  }
}

# ===========================================================================
# Early library
# ===========================================================================

# Every line is copied, and the delay tables of the clock-to-output arcs are
# moved. A line that would carry another kind of delay arc stops the step,
# since its early values would be missing.
set input  [open $late_lib]
set lines  [split [read -nonewline $input] "\n"]
close $input

if {![regexp {^/\*.*\*/$} [lindex $lines 0]]} {
  error "write_early_model: [file tail $late_lib] does not begin with its title comment"
}
set output [open $early_lib w]
puts $output "/* eq_slice early timing model, written by make views (flow/scripts/write_early_model.tcl) from the late model */"
set renamed 0
set moved   {}
set arc     0
set table   ""
foreach line [lrange $lines 1 end] {
  if {[regexp {^(\s*library\s*\()eq_slice_[a-z]+(\)\s*\{\s*)$} $line -> head tail]} {
    set line "$head$early_name$tail"
    incr renamed
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set arc   0
    set table ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> timing_type]} {
    if {$timing_type eq "rising_edge"} {
      set arc 1
    } elseif {[regexp {^((setup|hold|recovery|removal)_(rising|falling)|(min|max)_clock_tree_path)$} $timing_type]} {
      set arc 0
    } else {
      close $output
      file delete $early_lib
      error "write_early_model: $pin has a $timing_type arc, which this step does not move"
    }
    set table ""
  } elseif {$arc && [regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {$arc && [regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
    set key [list $pin $related $table]
    if {![dict exists $shifts $key]} {
      close $output
      file delete $early_lib
      error "write_early_model: no early and late path to $pin $table from $related"
    }
    set shift [dict get $shifts $key]
    set line  "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail"
    lappend moved $key
    set table ""
  } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
    close $output
    file delete $early_lib
    error "write_early_model: cannot read the table line '$line'"
  }
  puts $output $line
}
close $output

# Each arc of the late model moved exactly once, rise and fall
set arcs [llength [lsearch -all -regexp $lines {^\s*timing_type\s*:\s*rising_edge\s*;}]]
if {$renamed != 1 || [llength $moved] != 2 * $arcs || [llength [lsort -unique $moved]] != [llength $moved]} {
  file delete $early_lib
  error "write_early_model: $renamed library lines renamed, [llength $moved] tables moved for $arcs clock-to-output arcs"
}
set widest [tcl::mathfunc::min {*}[lmap key $moved {dict get $shifts $key}]]
puts [format "write_early_model: %d clock-to-output arcs of %s moved up to %.1f ps earlier into %s" \
  $arcs [file tail $late_lib] [expr {-$widest}] [file tail $early_lib]]
