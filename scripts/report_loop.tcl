# ===========================================================================
# report_loop.tcl : state metric loop slack, Vt mix and SLVT share
# ===========================================================================

# Run as: EQ_DB=placed.odb [EQ_SPEF=final.spef] openroad -exit -no_init scripts/report_loop.tcl

proc fail {message} {
  puts "report_loop: FAIL $message"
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
set slvt_limit 28.0

# Libraries, slow corner. Parasitics come from EQ_SPEF where it is given,
# else they are estimated from the global route, else from placement.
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
read_sdc [file join [file dirname [info script]] .. constraints eq_slice.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(EQ_SPEF)]} {
  if {![file readable $::env(EQ_SPEF)]} {
    fail "cannot read $::env(EQ_SPEF)"
  }
  read_spef $::env(EQ_SPEF)
  set parasitics "extracted, [file tail $::env(EQ_SPEF)]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "report_loop: parasitics: $parasitics"

# ===========================================================================
# Vt share of the standard cells
# ===========================================================================

proc flavour {master_name} {
  if {[string match *_ASAP7_75t_SL $master_name]} { return SLVT }
  if {[string match *_ASAP7_75t_L  $master_name]} { return LVT }
  if {[string match *_ASAP7_75t_R  $master_name]} { return RVT }
  return other
}

set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set acs    [dict create LVT 0 RVT 0 SLVT 0 other 0]
set cells  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  # Spares are all LVT and serve no path yet, so they stay out of the share
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set kind [flavour $master_name]
  dict incr counts $kind
  incr cells
  if {[string match u_acs/* [$inst getName]]} {
    dict incr acs $kind
  }
}
if {$cells == 0} {
  fail "no standard cells in $db_file"
}
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "report_loop: cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
  $cells [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $slvt_pct $slvt_limit]
puts [format "report_loop: acs unit, LVT %d, RVT %d, SLVT %d" \
  [dict get $acs LVT] [dict get $acs RVT] [dict get $acs SLVT]]

# ===========================================================================
# State metric loop
# ===========================================================================

set metric_clocks [get_pins -quiet u_acs/metric*/CLK]
set metric_inputs [get_pins -quiet u_acs/metric*/D]
if {[llength $metric_clocks] == 0 || [llength $metric_inputs] == 0} {
  fail "no state metric registers u_acs/metric*"
}
set paths [find_timing_paths -from $metric_clocks -to $metric_inputs -path_delay max -group_path_count 1]
if {[llength $paths] != 1} {
  fail "no timed path closes the state metric loop"
}
set path      [lindex $paths 0]
set slack     [get_property $path slack]
set loop_mix  [dict create LVT 0 RVT 0 SLVT 0 other 0]
set loop_cells {}
foreach point [get_property $path points] {
  set pin  [get_property $point pin]
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {$name in $loop_cells} {
    continue
  }
  lappend loop_cells $name
  dict incr loop_mix [flavour [get_property [get_lib_cells -of_objects $inst] name]]
}
puts [format "report_loop: loop %s to %s, slack %.1f ps, %d cells, LVT %d, RVT %d, SLVT %d" \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
  $slack [llength $loop_cells] [dict get $loop_mix LVT] [dict get $loop_mix RVT] [dict get $loop_mix SLVT]]

# ===========================================================================
# Verdict
# ===========================================================================

if {$slvt_pct > $slvt_limit} {
  fail [format "SLVT share %.1f%% is over %.0f%%" $slvt_pct $slvt_limit]
}
if {[info exists ::env(EQ_LOOP_MET)] && $::env(EQ_LOOP_MET) && $slack < 0} {
  fail [format "state metric loop slack %.1f ps" $slack]
}
puts "report_loop: pass"
