# ===========================================================================
# report_exceptions.tcl : endpoints covered by each timing exception
# ===========================================================================

# Run as: EQ_DB=placed.odb EQ_MODE=func [EQ_SDC=copy.sdc] [EQ_LIST=covered.txt]
#         openroad -exit -no_init scripts/report_exceptions.tcl
#
# EQ_MODE is func, shift or flow. EQ_LIST receives every covered endpoint,
# one line each with the SDC line of its exception.

proc fail {message} {
  puts "report_exceptions: FAIL $message"
  exit 1
}

foreach name {EQ_DB EQ_MODE FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set db_file $::env(EQ_DB)
set mode    $::env(EQ_MODE)
if {$mode ni {func shift flow}} {
  fail "EQ_MODE is '$mode', not func, shift or flow"
}
if {[info exists ::env(EQ_SDC)]} {
  set sdc_file [file normalize $::env(EQ_SDC)]
} else {
  set sdc_file [file normalize [file join [file dirname [info script]] .. constraints eq_slice.sdc]]
}
foreach file [list $db_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ===========================================================================
# Exceptions as written
# ===========================================================================

set path_commands  {set_max_delay set_min_delay set_false_path set_multicycle_path}
set object_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
set value_options  [concat $object_options -comment]
set flag_options   {-setup -hold -rise -fall -ignore_clock_latency -start -end -reset_path}

# Each command that opens a line is collected up to its last continued line.
# Words are split outside brackets and braces, so that options written
# inside a query are not taken as the command's own.
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel

set written [dict create]
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {![regexp {^\s*(set_\w+)} [lindex $lines $index] -> command] || $command ni [concat $path_commands set_case_analysis]} {
    continue
  }
  set number [expr {$index + 1}]
  set text [lindex $lines $index]
  while {[string index $text end] eq "\\" || ![info complete $text]} {
    if {[incr index] >= [llength $lines]} {
      fail "cannot parse $command at line $number: it never ends"
    }
    set text "[string trimright $text \\]\n[lindex $lines $index]"
  }
  set text [string trim [regsub {;\s*#.*$} $text {}]]

  set depth 0
  set word  ""
  set words {}
  foreach char [split "$text " {}] {
    if {$char in [list "\[" "\{"]} { incr depth }
    if {$char in [list "\]" "\}"]} { incr depth -1 }
    if {$depth == 0 && [string is space $char]} {
      if {$word ne ""} { lappend words $word }
      set word ""
    } else {
      append word $char
    }
  }
  if {$depth != 0} {
    fail "cannot parse $command at line $number: unbalanced brackets"
  }
  foreach word [lrange $words 1 end] {
    if {[regexp {^-[a-z]} $word] && $word ni $value_options && $word ni $flag_options} {
      fail "cannot parse $command at line $number: unknown option $word"
    }
  }
  dict set written $number $command
}

# ===========================================================================
# Libraries, slow corner
# ===========================================================================

set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set patterns {asap7sc7p5t_*_LVT_SS_nldm_2*.lib* asap7sc7p5t_*_RVT_SS_nldm_2*.lib*
              asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* fakeram7_128x64.lib fakeram7_64x21.lib}
# The kit's clock gate has a falling arc whose condition, when SE holds the
# gate open, also disables the default rising arc. That stops the clock
# behind both gates in shift mode, so the condition is dropped from a copy.
foreach pattern $patterns {
  set found [glob -nocomplain $lib_dir/$pattern]
  if {[llength $found] == 0} {
    fail "no Liberty file matches $pattern"
  }
  foreach lib $found {
    if {![string match *_SEQ_* [file tail $lib]]} {
      read_liberty $lib
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set channel [file tempfile copy [file tail $lib]]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
    file delete $copy
  }
}

if {[catch {read_db $db_file} message]} {
  fail "cannot read $db_file: $message"
}

# ===========================================================================
# Constraints as read
# ===========================================================================

# read_sdc evaluates the file one top-level command at a time, and a call
# inside one is placed from that command's first line.
set command_starts [dict create]
set text  ""
set first 1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  append text $line \n
  if {[string index $line end] ne "\\" && [info complete $text]} {
    dict set command_starts [expr {$index + 1}] $first
    set text  ""
    set first [expr {$index + 2}]
  }
}

proc sdc_line {} {
  if {[file normalize [info script]] ne $::sdc_file} {
    return 0
  }
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "eval"} {
      return [expr {[dict get $::command_starts $::sta::include_line] + [dict get $frame line] - 1}]
    }
  }
  return 0
}

# OpenSTA reads the calling frames' commands as lists, which {*} would break
proc sta_command {command arguments} {
  eval [linsert $arguments 0 ::sta::$command]
}

# Queries keep the patterns that match nothing, under the list they return
proc query_called {command arguments} {
  set result [sta_command $command $arguments]
  set options [lrange $arguments 0 end-1]
  if {[llength $arguments] && "-of_objects" ni $arguments
      && [lindex $options end] ni {-filter -hsc}} {
    foreach pattern [lindex $arguments end] {
      if {[llength [sta_command $command [concat $options -quiet [list $pattern]]]] == 0} {
        dict lappend ::missed $result $pattern
      }
    }
  }
  return $result
}

# False and multicycle paths are held back until every exception has been
# counted, since each would hide what the next one covers. Delay limits are
# applied at once, because rst_n has no input delay and is timed only by its
# set_max_delay.
proc exception_called {command arguments} {
  set line [sdc_line]
  if {![dict exists $::written $line] || [dict get $::written $line] ne $command} {
    fail "cannot place $command $arguments in $::sdc_file"
  }
  set objects {}
  set values  {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in $::object_options} {
      lappend objects $word [lindex $arguments [incr at]]
    } elseif {$word eq "-comment"} {
      incr at
    } elseif {$word ni $::flag_options} {
      lappend values $word
    }
  }
  if {$command eq "set_case_analysis"} {
    lappend objects -on [lindex $values end]
    set values [lrange $values 0 end-1]
  }
  if {[llength $values] != ($command eq "set_false_path" ? 0 : 1)} {
    fail "cannot parse $command at line $line: [llength $values] values"
  }
  foreach {option value} $objects {
    if {[llength $value] == 0} {
      fail "$command at line $line: $option matches nothing"
    }
    if {[dict exists $::missed $value]} {
      fail "$command at line $line: $option pattern [dict get $::missed $value] matches nothing"
    }
  }
  lappend ::called [list $line $command $arguments $objects]
  if {$command ni {set_false_path set_multicycle_path}} {
    sta_command $command $arguments
  }
}

set queries {get_cells get_pins get_ports get_clocks get_nets}
set wrapped [concat $queries $path_commands set_case_analysis]
set missed  [dict create]
set called  {}
foreach command $wrapped {
  rename ::$command ::saved_$command
  if {$command in $queries} {
    proc ::$command {args} "query_called $command \$args"
  } else {
    proc ::$command {args} "exception_called $command \$args"
  }
}

set ::SIGNOFF_MODE $mode
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}

foreach command $wrapped {
  rename ::$command {}
  rename ::saved_$command ::$command
}

# ===========================================================================
# Endpoints before false paths
# ===========================================================================

proc timed_endpoints {side} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000] {
    set pin    [get_property $path endpoint]
    set clock  [get_property $path endpoint_clock]
    set clocks {}
    if {$clock ne "" && $clock ne "NULL"} {
      set clocks [get_name $clock]
    }
    dict lappend endpoints [get_full_name $pin] {*}$clocks
    dict set ::pins [get_full_name $pin] $pin
  }
  return $endpoints
}

# The clock pins of the checks on a pin
proc check_clock_pins {pin} {
  set clock_pins {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {setup hold recovery removal}} {
        lappend clock_pins [$edge from_pin]
      }
    }
    $edges finish
  }
  return $clock_pins
}

# The clocks of an endpoint's own checks, and those of its paths
proc capture_clocks {name} {
  set clocks [dict get $::open_endpoints $name]
  foreach clock_pin [check_clock_pins [dict get $::pins $name]] {
    foreach clock [get_property $clock_pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

set pins [dict create]
set open_endpoints [timed_endpoints min_max]

# ===========================================================================
# Endpoints covered by each exception
# ===========================================================================

# An exception covers the timed endpoints in the fanout of its -from
# objects (get_fanout -endpoints_only, which stops at constants) that are
# also in the fanout of every -through and are captured by its -to clocks,
# or are its -to pins. A register named in -from starts at its outputs, and
# a clock at the outputs of its registers and at the inputs that it
# launches. Two fanouts are intersected, so a -through is exact only where
# its objects lie on every path from the -from objects, as scan_en does.
set union  [dict create]
set summed 0
foreach call $called {
  lassign $call line command arguments objects
  if {$command eq "set_case_analysis"} {
    continue
  }

  # Command as shown
  set shown [list $command]
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word ni $object_options} {
      lappend shown $word
      continue
    }
    sta::parse_clk_inst_port_pin_arg [lindex $arguments [incr at]] clocks cells named_pins
    set found [concat $clocks $cells $named_pins]
    if {[llength $found] == 1} {
      lappend shown $word [get_name [lindex $found 0]]
      continue
    }
    lappend shown $word
    foreach kind {clocks cells named_pins} {
      if {[llength [set $kind]]} { lappend shown "[llength [set $kind]] [lindex [split $kind _] end]" }
    }
  }

  # Endpoints reached and captured
  set covered $open_endpoints
  foreach {option value} $objects {
    sta::parse_clk_inst_port_pin_arg $value clocks cells named_pins

    if {$option in {-to -rise_to -fall_to}} {
      set clock_names [lmap clock $clocks { get_name $clock }]
      set end_names [dict create]
      foreach pin [concat $named_pins [get_pins -quiet -of_objects $cells -filter "direction == input"]] {
        dict set end_names [get_full_name $pin] 1
      }
      dict for {name seen} $covered {
        set kept [dict exists $end_names $name]
        foreach clock [capture_clocks $name] {
          if {$clock in $clock_names} { set kept 1 }
        }
        if {!$kept} { dict unset covered $name }
      }
      continue
    }

    set starts [get_pins -quiet -of_objects $cells -filter "direction == output"]
    foreach pin $named_pins {
      if {[get_property $pin is_register_clock]} {
        lappend starts {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      } else {
        lappend starts $pin
      }
    }
    foreach clock $clocks {
      lappend starts {*}[all_registers -clock $clock -output_pins]
      foreach port [all_inputs] {
        set launches [get_property [sta::get_port_pin $port] clock_domains]
        if {[get_name $clock] in [lmap launch $launches { get_name $launch }]} {
          lappend starts $port
        }
      }
    }
    set reached [dict create]
    foreach pin [get_fanout -from $starts -endpoints_only -flat] {
      dict set reached [get_full_name $pin] 1
    }
    dict for {name seen} $covered {
      if {![dict exists $reached $name]} { dict unset covered $name }
    }
  }

  incr summed [dict size $covered]
  dict for {name seen} $covered {
    dict lappend union $name $line
  }
  set result [format "line %d %s, %d endpoints" $line [join $shown] [dict size $covered]]

  # A limit or a one-sided false path acts on its own side's paths alone,
  # which the timer finds with the exception's own objects
  set side ""
  if {$command eq "set_max_delay" || "-setup" in $arguments} { set side max }
  if {$command eq "set_min_delay" || "-hold" in $arguments} { set side min }
  if {$side ne ""} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 {*}$objects] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
    set sided 0
    dict for {name seen} $covered {
      if {[dict exists $ends $name]} { incr sided }
    }
    append result [format ", %d with a %s path" $sided $side]
  }
  puts "report_exceptions: $result"
}

# ===========================================================================
# Endpoints timed with every exception
# ===========================================================================

foreach call $called {
  lassign $call line command arguments
  if {$command in {set_false_path set_multicycle_path}} {
    sta_command $command $arguments
  }
}
set timed [timed_endpoints max]
if {[dict size $timed] == 0} {
  fail "no timed endpoint in $mode"
}

# A mode setting covers every timing check and output that its constant
# reaches
foreach call $called {
  lassign $call line command arguments objects
  if {$command ne "set_case_analysis"} {
    continue
  }
  set port_pins [lindex $objects 1]
  set reached 0
  foreach pin [get_fanout -from $port_pins -endpoints_only -flat -trace_arcs all] {
    if {[llength [check_clock_pins $pin]] || [$pin is_top_level_port]} { incr reached }
  }
  puts [format "report_exceptions: line %d set_case_analysis %s %s, %d endpoints" \
    $line [lindex $arguments 0] [get_full_name [lindex $port_pins 0]] $reached]
}

dict for {line command} $written {
  if {$line ni [lmap call $called { lindex $call 0 }]} {
    puts [format "report_exceptions: line %d %s, not applied in %s" $line $command $mode]
  }
}

if {[info exists ::env(EQ_LIST)]} {
  set channel [open $::env(EQ_LIST) w]
  dict for {name where} $union {
    puts $channel "$name [join $where ,]"
  }
  close $channel
}

set paths_excepted [llength [lsearch -all -not -index 1 $called set_case_analysis]]
puts [format "report_exceptions: %s, %d path exceptions, %d endpoints summed, %d in their union, %d timed endpoints" \
  $mode $paths_excepted $summed [dict size $union] [dict size $timed]]
