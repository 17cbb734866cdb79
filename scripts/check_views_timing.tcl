# ===========================================================================
# check_views_timing.tcl : timing views read back in OpenSTA
# ===========================================================================

# Run as: EQ_STEP=constraints|flat|model EQ_CORNER=ss|ff [EQ_MODE=func|shift]
#         EQ_VIEWS_DIR=views EQ_LIBS="platform Liberty" [EQ_SDC=eq_slice.sdc]
#         sta -no_init -no_splash -exit -threads 4 scripts/check_views_timing.tcl

proc fail {message} {
  puts "check_views: FAIL: $message"
  exit 1
}

foreach name {EQ_STEP EQ_CORNER EQ_VIEWS_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set step   $::env(EQ_STEP)
set corner $::env(EQ_CORNER)
set views  $::env(EQ_VIEWS_DIR)
set mode   [expr {[info exists ::env(EQ_MODE)] ? $::env(EQ_MODE) : "func"}]
if {$step ni {constraints flat model} || $corner ni {ss ff} || $mode ni {func shift}} {
  fail "unknown step '$step', corner '$corner' or mode '$mode'"
}
set tag [expr {$step eq "model" ? "${step}_$corner" : "${step}_${corner}_$mode"}]

# Warnings that may stand, by number
set allowed_warnings {
  1212 "the platform's cell libraries put timing groups on a few output pins, which the reader skips"
}

# Ports compared between model and flat timing, by clock and mode. The scan
# outputs are timed flat in shift mode, where the chip times them. Each mode
# is a flat step of its own, because the sign-off constraint helpers refuse
# a second read of the constraints in one session.
set port_groups {
  smp         clk   func   {smp_valid smp_start smp_data[*]}
  phase       clk   func   {phase[*]}
  dec         clk   func   {dec_valid dec_bits[*] dec_first dec_last dec_tag[*]}
  ahb         hclk  func   {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
  core_scan   clk   shift  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  fabric_scan hclk  shift  {scan_out[7]}
}

# Models and flat timing may differ by 2 ps at most, in setup, hold, and
# early and late clock-to-output. Both are timed by the same engine on the
# same netlist and parasitics, so a sound model differs only by the
# interpolation of its load tables. The faults met before were 8 ps and
# more (old port load, another corner's latency, the clock port's driver,
# the late arc taken for the early one).
set bound_ps 2.0

# ===========================================================================
# Port timing
# ===========================================================================

# Setup and hold count from the clock port's edge to the data port, as the
# model's constraints do: data delay from the port, less the clock latency
# to the register, plus its check. Clock-to-output counts from the launch
# edge at time zero to the port. Each port is timed for a rising and a
# falling transition on its own, against its own clock only.
proc port_timing {modes} {
  set result {}
  foreach {group clock group_mode patterns} $::port_groups {
    if {$group_mode ni $modes} {
      continue
    }
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        if {[get_property $port direction] eq "input"} {
          foreach {quantity delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 20 -endpoint_path_count 2] {
              if {![$path is_check]} {
                continue
              }
              set points  [get_property $path points]
              set data    [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
              set latency [sta::time_sta_ui [$path target_clk_delay]]
              set check   [sta::time_sta_ui [$path margin]]
              set value   [expr {$quantity eq "setup" ? $data - $latency + $check : $latency - $data + $check}]
              if {$worst eq "" || $value > $worst} {
                set worst $value
              }
            }
            if {$worst eq ""} {
              fail "$name $transition reaches no $clock register in $delay timing"
            }
            dict set result $group $quantity "$name $transition" $worst
          }
        } else {
          foreach {quantity delay} {late max early min} {
            set paths [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay $delay -group_path_count 20 -endpoint_path_count 2]
            if {[llength $paths] == 0} {
              fail "no $clock register reaches $name $transition in $delay timing"
            }
            set values [lmap path $paths {get_property [lindex [get_property $path points] end] arrival}]
            set worst  [tcl::mathfunc::[expr {$delay eq "max" ? "max" : "min"}] {*}$values]
            dict set result $group $quantity "$name $transition" $worst
          }
        }
      }
    }
  }
  return $result
}

# ===========================================================================
# Read and log
# ===========================================================================

file mkdir $views/logs
set log $views/logs/check_$tag.log
set flat_file $views/logs/check_flat_${corner}_$mode.dict
if {$step eq "flat"} {
  file delete $flat_file
}
sta::redirect_file_begin $log

if {[catch {
  if {$step eq "model"} {
    # The late model times the max paths and the early one the min paths,
    # as the chip reads them
    foreach {file delay} [list $views/eq_slice_$corner.lib max $views/eq_slice_${corner}_early.lib min] {
      if {![file readable $file]} {
        error "[file tail $file] is missing"
      }
      read_liberty -$delay $file
    }

    # The model is placed in a wrapper with the netlist's ports, as the
    # chip would place it
    set netlist [open $views/eq_slice.v]
    set declarations {}
    while {[gets $netlist line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range port]} {
        lappend declarations "  $direction $range$port;"
        lappend connections ".$port\($port\)"
      } elseif {[llength $declarations] > 0 && [regexp {^\s*(wire|endmodule)\b|^\s*\w+\s+\S+\s*\(} $line]} {
        break
      }
    }
    close $netlist
    if {[llength $declarations] == 0} {
      error "no port declarations in eq_slice.v"
    }
    set wrapper [open $views/logs/eq_slice_model.v w]
    puts $wrapper "module eq_slice_model ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper "  eq_slice u_model ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $views/logs/eq_slice_model.v
    link_design eq_slice_model

    # Arcs of every compared port from its clock, in both models
    foreach library [list eq_slice_$corner eq_slice_${corner}_early] {
      set cell [get_lib_cells -quiet $library/eq_slice]
      if {[llength $cell] != 1} {
        error "$library holds no eq_slice cell"
      }
      set arcs [dict create]
      foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from ne "NULL"} {
          foreach arc [$arc_set timing_arcs] {
            dict set arcs [list [$from name] [[$arc_set to] name] [$arc_set role] [$arc to_edge_name]] 1
          }
        }
      }
      foreach {group clock group_mode patterns} $port_groups {
        foreach pattern $patterns {
          set ports [$cell find_liberty_ports_matching $pattern 0 0]
          if {[llength $ports] == 0} {
            error "$library has no port $pattern"
          }
          foreach port $ports {
            set name  [$port name]
            set roles [expr {[get_property [get_ports $name] direction] eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
            foreach role $roles {
              foreach edge {rise fall} {
                if {![dict exists $arcs [list $clock $name $role $edge]]} {
                  error "$library has no $role arc from $clock to $name $edge"
                }
              }
            }
          }
        }
      }
    }

    # Clocks of the flat timing, and the port loads and derates of the
    # constraints. The chip's derates reach the model's delays but not its
    # setup and hold. The clocks must be propagated, because with ideal ones
    # the timer takes the block's own clock latency out of every arc. The
    # model has one set of arcs for both modes, and clock-to-output counts
    # from the launch edge, so the functional periods serve the scan ports
    # too.
    set flat_timing [dict create]
    foreach flat_mode [lsort -unique [lmap {group clock group_mode patterns} $port_groups {set group_mode}]] {
      set file $views/logs/check_flat_${corner}_$flat_mode.dict
      if {![file readable $file]} {
        error "[file tail $file] is missing, the flat timing of $flat_mode mode at $corner was not taken"
      }
      set input [open $file]
      dict set flat_timing $flat_mode [read $input]
      close $input
    }
    foreach {clock period} [dict get $flat_timing func periods] {
      create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set sdc [open $views/eq_slice_func.sdc]
    set taken {}
    foreach line [split [read $sdc] "\n"] {
      if {[regexp {^set_load -pin_load [0-9.]+ \[get_ports \{[^\}]+\}\]$} $line] ||
          [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
        eval $line
        lappend taken [lindex [split $line] 0]
      }
    }
    close $sdc
    if {[llength [lsearch -all $taken set_load]] == 0 || [llength [lsearch -all $taken set_timing_derate]] < 2} {
      error "eq_slice_func.sdc gives no port loads or no early and late derates"
    }
    foreach {group clock group_mode patterns} $port_groups {
      foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
          set_input_delay 0 -clock $clock $port
        } else {
          set_output_delay 0 -clock $clock $port
        }
      }
    }
  } else {
    if {![info exists ::env(EQ_LIBS)] || [llength $::env(EQ_LIBS)] == 0} {
      error "EQ_LIBS names no Liberty file"
    }
    foreach lib $::env(EQ_LIBS) {
      read_liberty $lib
    }
    read_verilog $views/eq_slice.v
    link_design eq_slice
    read_spef $views/eq_slice_$corner.spef

    if {$step eq "constraints"} {
      read_sdc $views/eq_slice_$mode.sdc
    } else {
      # Flat reference, as in sign-off but without the port drivers, as
      # the models were written
      set ::SIGNOFF_MODE      $mode
      set ::EQ_VIEW_NO_DRIVER 1
      set ::clock_tree_built  1
      read_sdc $::env(EQ_SDC)
      set_propagated_clock [all_clocks]
    }
    report_parasitic_annotation -report_unannotated
  }
  if {$step ne "model"} {
    report_worst_slack -max
    report_worst_slack -min
  }
} message]} {
  sta::redirect_file_end
  fail "$tag: $message"
}
sta::redirect_file_end

# ===========================================================================
# Warnings and annotation
# ===========================================================================

set input [open $log]
set lines [split [read $input] "\n"]
close $input

set unexpected {}
set standing   [dict create]
foreach line $lines {
  if {[regexp {^(Warning|Error)\s*(\d*):?} $line -> kind number]} {
    if {$kind eq "Warning" && [dict exists $allowed_warnings $number]} {
      dict incr standing $number
    } else {
      lappend unexpected $line
    }
  }
}
dict for {number count} $standing {
  puts "check_views: $tag: $count warnings $number stand: [dict get $allowed_warnings $number]"
}
if {[llength $unexpected] > 0} {
  puts [join [lrange $unexpected 0 19] "\n"]
  fail "$tag: [llength $unexpected] warnings or errors, log in $log"
}

# A driver without a load has no wire to extract, so only loaded nets count
if {$step ne "model"} {
  set counts  {}
  set drivers {}
  set kind    ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend drivers $kind $name
    }
  }
  if {[dict size $counts] != 2} {
    fail "$tag: no parasitic annotation report in $log"
  }
  set missing {}
  set unloaded 0
  dict for {kind names} $drivers {
    foreach name $names {
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] > 0 ? [$pin net] : [get_nets -quiet $name]}]
      set loads 0
      if {$net ne "NULL" && [llength $net] > 0} {
        set loads [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] - 1}]
      }
      if {$kind eq "unannotated" && $loads == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
  }
  if {[llength $missing] > 0 || [llength [concat {*}[dict values $drivers]]] != [dict get $counts unannotated] + [dict get $counts {partially unannotated}]} {
    fail "$tag: [llength $missing] loaded nets of eq_slice.v lack parasitics in eq_slice_$corner.spef: [lrange $missing 0 9], log in $log"
  }
  puts "check_views: $tag: every loaded net annotated, $unloaded drivers without a load stand without parasitics"
}

foreach line $lines {
  if {[regexp {^worst slack} $line]} {
    puts "check_views: $tag: $line"
  }
}

if {$step eq "constraints"} {
  puts "check_views: $tag: eq_slice_$mode.sdc and eq_slice_$corner.spef read on eq_slice.v, every net annotated, no warning"
  exit 0
}

# ===========================================================================
# Model against flat timing
# ===========================================================================

set timing [port_timing [expr {$step eq "flat" ? $mode : {func shift}}]]

if {$step eq "flat"} {
  set periods {}
  foreach clock [all_clocks] {
    lappend periods [get_name $clock] [get_property $clock period]
  }
  set output [open $flat_file w]
  puts $output [list periods $periods timing $timing]
  close $output
  puts "check_views: $tag: flat port timing in $flat_file"
  exit 0
}

set failures {}
puts ""
puts [format "%-6s %-11s %-22s %9s %9s %9s   %s" corner group quantity "model ps" "flat ps" "diff ps" "largest port diff"]
foreach {group clock group_mode patterns} $port_groups {
  set flat_group [dict get $flat_timing $group_mode timing]
  if {![dict exists $flat_group $group]} {
    fail "$tag: check_flat_${corner}_$group_mode.dict holds no $group timing"
  }
  set flat_group [dict get $flat_group $group]
  dict for {quantity ports} $flat_group {
    if {![dict exists $timing $group $quantity]} {
      fail "$tag: $group has flat $quantity timing but none in the models"
    }
    dict for {port value} $ports {
      if {![dict exists $timing $group $quantity $port]} {
        fail "$tag: $port has flat $quantity timing but none in the models"
      }
    }
  }
  dict for {quantity ports} [dict get $timing $group] {
    set model_worst ""
    set flat_worst  ""
    set largest     ""
    dict for {port value} $ports {
      if {![dict exists $flat_group $quantity $port]} {
        fail "$tag: $port has no flat $quantity timing in $group_mode mode"
      }
      set flat_value [dict get $flat_group $quantity $port]
      set pick [expr {$quantity eq "early" ? "min" : "max"}]
      set model_worst [expr {$model_worst eq "" ? $value : [tcl::mathfunc::$pick $model_worst $value]}]
      set flat_worst  [expr {$flat_worst eq "" ? $flat_value : [tcl::mathfunc::$pick $flat_worst $flat_value]}]
      set diff [expr {$value - $flat_value}]
      if {$largest eq "" || abs($diff) > abs([lindex $largest 1])} {
        set largest [list $port $diff]
      }
      if {abs($diff) > $bound_ps} {
        lappend failures [format "%s %s %s from %s: model %.1f ps, flat %.1f ps in %s mode, differs by %.1f ps" \
          $corner $port $quantity $clock $value $flat_value $group_mode $diff]
      }
    }
    set label [dict get {setup setup hold hold late "clock-to-output late" early "clock-to-output early"} $quantity]
    puts [format "%-6s %-11s %-22s %9.1f %9.1f %9.1f   %.1f (%s)" $corner $group $label \
      $model_worst $flat_worst [expr {round(10 * ($model_worst - $flat_worst)) / 10.0}] \
      [expr {round(10 * [lindex $largest 1]) / 10.0}] [lindex $largest 0]]
  }
}
puts ""

if {[llength $failures] > 0} {
  puts [join [lrange $failures 0 19] "\n"]
  fail "$tag: [llength $failures] port timings of eq_slice_$corner.lib and eq_slice_${corner}_early.lib differ from flat timing by more than $bound_ps ps"
}
set groups [lmap {group clock group_mode patterns} $port_groups {set group}]
puts "check_views: $tag: eq_slice_$corner.lib and eq_slice_${corner}_early.lib agree with flat timing within $bound_ps ps in setup, hold and early and late clock-to-output at every port of [join $groups {, }]"
