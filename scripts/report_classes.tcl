# ===========================================================================
# report_classes.tcl : failing setup endpoints by unit and path class
# ===========================================================================

# Run as: EQ_DB=placed.odb [EQ_MARGIN_PS=0] openroad -exit -no_init scripts/report_classes.tcl

proc fail {message} {
  puts "report_classes: FAIL $message"
  exit 1
}

foreach name {EQ_DB FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set db_file $::env(EQ_DB)
if {![file readable $db_file]} {
  fail "cannot read $db_file"
}
set margin_ps [expr {[info exists ::env(EQ_MARGIN_PS)] ? $::env(EQ_MARGIN_PS) : 0.0}]

# ===========================================================================
# Design at the slow corner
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

read_db $db_file
set ::SIGNOFF_MODE func

# A routed database has its clock tree, whose arrivals the port budgets
# follow. Before the tree the clocks are ideal.
set routed [grt::have_routes]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname [info script]] .. constraints eq_slice.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set parasitics "global route estimate, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}
puts "report_classes: parasitics: $parasitics, setup at SS in func mode, endpoints below $margin_ps ps"

# ===========================================================================
# Classes
# ===========================================================================

# Unit of an instance or port, from its hierarchical name
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

# The class follows the start and end of the path. Every path into a state
# metric is the loop's, quasi-static state (the core registers) is
# configuration, the memories' outputs are memory reads, and inside the
# arithmetic units the endpoint register names the stage.
proc path_class {start_name start_is_port start_master end_name end_is_port} {
  if {$start_is_port || $end_is_port} {
    return port
  }
  if {[string match fakeram7_* $start_master]} {
    return "memory read"
  }
  if {[string match u_acs/metric* $end_name]} {
    return loop
  }
  if {[string match u_core_regs/* $start_name] && ![string match u_core_regs/* $end_name]} {
    return "configuration decode"
  }
  if {[regexp {^u_(fe_interp|ffe)/(odd_|even_)?term} $end_name] || [regexp {^u_bmu/sq_} $end_name]} {
    return multiplier
  }
  if {[regexp {^u_(fe_interp|ffe|bmu)/} $end_name]} {
    return "adder tree"
  }
  return other
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max [expr {$margin_ps}] -sort_by_slack]
if {[llength $paths] == 0} {
  puts "report_classes: no endpoint below $margin_ps ps"
}

set by_unit  [dict create]
set by_class [dict create]
set by_pair  [dict create]
set worst    [dict create]
foreach path $paths {
  set start   [get_property $path startpoint]
  set end     [get_property $path endpoint]
  set slack   [get_property $path slack]
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set start_is_port [expr {[get_ports -quiet $start_name] ne ""}]
  set end_is_port   [expr {[get_ports -quiet $end_name] ne ""}]
  set start_master ""
  if {!$start_is_port} {
    set start_master [get_property [get_cells -of_objects $start] ref_name]
  }
  set class [path_class $start_name $start_is_port $start_master $end_name $end_is_port]
  set unit  [expr {$end_is_port ? [unit_of $start_name] : [unit_of $end_name]}]
  dict incr by_unit  $unit
  dict incr by_class $class
  dict incr by_pair "$unit|$class"
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start_name $end_name]
  }
}

# ===========================================================================
# Report
# ===========================================================================

puts [format "report_classes: %d endpoints below %.1f ps" [llength $paths] $margin_ps]
puts "report_classes: by unit"
foreach unit [lsort [dict keys $by_unit]] {
  puts [format "  %-14s %6d" $unit [dict get $by_unit $unit]]
}
puts "report_classes: by class"
foreach class [lsort [dict keys $by_class]] {
  lassign [dict get $worst $class] slack start_name end_name
  puts [format "  %-22s %6d   worst %7.1f ps  %s -> %s" $class [dict get $by_class $class] \
          $slack $start_name $end_name]
}
puts "report_classes: by unit and class"
foreach pair [lsort [dict keys $by_pair]] {
  lassign [split $pair |] unit class
  puts [format "  %-14s %-22s %6d" $unit $class [dict get $by_pair $pair]]
}
