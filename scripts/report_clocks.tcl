# ===========================================================================
# report_clocks.tcl : insertion delay and skew of the built tree
# ===========================================================================

# Run as: EQ_DB=6_final.odb [EQ_SPEF=6_final.spef] openroad -exit -no_init scripts/report_clocks.tcl
#
# Arrivals are read at the slow corner at every register clock pin, memory
# clock pins included and clock gates left out, whose own arrival comes
# early by design because they head their subtrees.

proc fail {message} {
  puts "report_clocks: FAIL $message"
  exit 1
}

foreach name {EQ_DB FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(EQ_DB)]} {
  fail "cannot read $::env(EQ_DB)"
}
set insertion_limit 450.0
set skew_limit      150.0

# ===========================================================================
# Design, slow corner
# ===========================================================================

set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set patterns {asap7sc7p5t_*_LVT_SS_nldm_2*.lib* asap7sc7p5t_*_RVT_SS_nldm_2*.lib*
              asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* fakeram7_128x64.lib fakeram7_64x21.lib}
foreach pattern $patterns {
  set found [glob -nocomplain $lib_dir/$pattern]
  if {[llength $found] == 0} {
    fail "no Liberty file matches $pattern"
  }
  foreach lib $found {
    read_liberty $lib
  }
}

read_db $::env(EQ_DB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints eq_slice.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(EQ_SPEF)]} {
  read_spef $::env(EQ_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ===========================================================================
# Arrivals by clock
# ===========================================================================

set failed 0
foreach clock_name {clk hclk} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_clock == 1"] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell_name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      fail "$clock_name has no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    fail "no register on $clock_name"
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest   [lindex $arrivals end]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew     [expr {$latest - $earliest}]
  puts [format "report_clocks: %s, %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $clock_name [llength $arrivals] $earliest $latest $mean $skew]
  if {$latest <= 0.0} {
    puts "report_clocks: FAIL $clock_name has no built tree"
    set failed 1
  }
  if {$latest > $insertion_limit} {
    puts [format "report_clocks: FAIL %s insertion %.1f ps is over %.0f ps" $clock_name $latest $insertion_limit]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "report_clocks: FAIL %s skew %.1f ps is over %.0f ps" $clock_name $skew $skew_limit]
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "report_clocks: pass"
