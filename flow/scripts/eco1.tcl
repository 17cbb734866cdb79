# ===========================================================================
# eco1.tcl : metal-only ECO 1, the ABORT register, on release 2.0
# ===========================================================================

set start_time  [clock seconds]
set source_dir  $::env(EQ_ECO_SOURCE)
set results_dir $::env(RESULTS_DIR)

foreach name {6_final.odb 6_final.spef 6_final.sdc} {
  if {![file readable $source_dir/$name]} {
    utl::error FLW 1101 "eco1: cannot read $source_dir/$name"
  }
}

source $::env(EQ_ROOT)/flow/scripts/spares.tcl

# ===========================================================================
# Database, parasitics and constraints
# ===========================================================================

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $source_dir/6_final.odb
set block [ord::get_db_block]
source $::env(SET_RC_TCL)
read_spef -corner slow $source_dir/6_final.spef
read_spef -corner fast $source_dir/6_final.spef

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(EQ_SDC)

proc timing_figures {label} {
  set figures {}
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold  [sta::worst_slack -corner $corner -min]
    utl::info FLW 1102 [format "eco1 %-6s %-4s  setup %8.2f ps  hold %8.2f ps" $label $corner $setup $hold]
    lappend figures $setup $hold
  }
  return $figures
}

set before [timing_figures before]

# ===========================================================================
# Queries
# ===========================================================================

proc must_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1103 "eco1: no net $name"
  }
  return $net
}

# The only register that matches PATTERN, and the net on its PIN
proc register_net {pattern pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1104 "eco1: [llength $found] registers match $pattern"
  }
  set iterm [[lindex $found 0] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1105 "eco1: register $pattern has no net on $pin"
  }
  return [$iterm getNet]
}

# Net of the port's input buffer, which the logic reads. A port may pass a
# hold buffer first.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [output_net [[lindex $loads 0] getInst]]
  }
}

# The gate of MASTER_PATTERN whose inputs are exactly the nets INPUTS
proc gate_of {master_pattern inputs} {
  set wanted [lsort [lmap net $inputs {$net getName}]]
  set found {}
  foreach iterm [[lindex $inputs 0] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend nets [[$pin getNet] getName]
      }
    }
    if {[lsort $nets] eq $wanted} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1106 "eco1: [llength $found] gates $master_pattern on $wanted"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 1107 "eco1: [$inst getName] drives no net"
}

# Registers that a net reaches through logic, by name without the cell suffix
proc reached_registers {net {depth 12}} {
  set registers {}
  set front [list $net]
  set seen {}
  while {[llength $front] > 0 && $depth > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [$inst isBlock]} {
          if {[[$iterm getMTerm] getName] ni {SI SE CLK}} {
            lappend registers [regsub {\$_.*$} [$inst getName] {}]
          }
        } elseif {[$inst getName] ni $seen} {
          lappend seen [$inst getName]
          lappend next [output_net $inst]
        }
      }
    }
    set front $next
    incr depth -1
  }
  return [lsort -unique $registers]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ===========================================================================
# Spare gates
# ===========================================================================

# Each function can be built from several spare kinds. The inputs that a
# kind leaves unused stay on the group's tie cell.
set gate_forms {
  nand2 {{nand2 {A B}} {aoi21 {A1 A2}} {oai21 {A1 B}}}
  nor2  {{nor2 {A B}} {aoi21 {{A1 A2} B}}}
  inv   {{inv {A}} {nand2 {{A B}}} {nor2 {{A B}}}}
  oai21 {{oai21 {A1 A2 B}}}
}

set eco_gates {}
set eco_nets  {}

# Builds FUNCTION of the nets INPUTS in the free spare nearest to the pins
# that it joins, and moves the input pins LOADS onto its new output net
proc eco_gate {name function inputs loads} {
  global gate_forms eco_gates eco_nets
  set block [ord::get_db_block]

  set points {}
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend points [inst_centre [$driver getInst]]
    }
  }
  foreach iterm $loads {
    lappend points [inst_centre [$iterm getInst]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  # Nearest spare of any kind that can serve
  set best ""
  set best_distance ""
  foreach form [dict get $gate_forms $function] {
    lassign $form kind pins
    set candidate [spare_nearest $kind [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$candidate eq ""} {
      continue
    }
    lassign [inst_centre [$block findInst $candidate]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_form $form
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1108 "eco1: no free spare left for $function $name"
  }

  # Inputs, with the unused pins back on the tie cell
  set group [regsub {_[a-z0-9]+$} $best {}]
  set low   [must_find_net ${group}_low]
  set inst  [spare_claim $best]
  lassign $best_form kind pins
  set used {}
  foreach pin_group $pins net $inputs {
    foreach pin $pin_group {
      [$inst findITerm $pin] connect $net
      lappend used $pin
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $used} {
      $iterm connect $low
    }
  }

  # Output and loads
  set net [odb::dbNet_create $block eco1_$name]
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setDoNotTouch 1

  lappend eco_gates [list $name $function $best $kind [format %.1f [expr {[ord::dbu_to_microns $best_distance]}]]]
  lappend eco_nets $net
  return $net
}

# ===========================================================================
# Nets of release 2.0
# ===========================================================================

# Held request of the crossing. The true nets are the register names; each
# register's QN is the complement.
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set addr($bit) [must_find_net "xfer_addr\\\[$bit\\\]"]
}
set addr_10_9_8 [output_net [gate_of OR3* [list $addr(10) $addr(9) $addr(8)]]]
set addr_4_3    [output_net [gate_of OR2* [list $addr(4) $addr(3)]]]
set write_n     [register_net {u_ahb_slave/xfer_write$*} QN]
set wdata0_n    [register_net {u_ahb_slave/xfer_wdata\\\[0\\\]$*} QN]

# Accept of the core's access engine, as its complement
set accept_n [output_net [gate_of OR4* [list [must_find_net xfer_ack] [must_find_net core_pending] \
                                              [register_net {u_core_regs/engine\\\[0\\\]$*} QN] \
                                              [output_net [gate_of INV* [list [must_find_net u_core_regs/req_sync]]]]]]]

# Held response registers whose value at an accepted ABORT access changes
set response_d {}
foreach pattern {{u_core_regs/xfer_error$*} {u_core_regs/xfer_rdata\\\[0\\\]$*}
                 {u_core_regs/xfer_rdata\\\[1\\\]$*} {u_core_regs/xfer_rdata\\\[2\\\]$*}} {
  set net [register_net $pattern D]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend response_d $iterm
    }
  }
}

# Block rules of framing
set open_n       [register_net {u_framing/block_open$*} QN]
set open         [must_find_net block_open]
set port_start_n [register_net {u_framing/port_start$*} QN]
set port_valid_n [register_net {u_framing/port_valid$*} QN]
set start_n      [output_net [gate_of OR2* [list $port_start_n $port_valid_n]]]

# Fabric address decode
foreach bit {2 5 8 9} {
  set haddr($bit) [port_net "ahb_haddr\[$bit\]"]
}
set haddr_11_10_7_6 [output_net [gate_of OR4* [lmap bit {10 11 6 7} {port_net "ahb_haddr\[$bit\]"}]]]
set haddr_4_3       [output_net [gate_of OR2* [lmap bit {4 3} {port_net "ahb_haddr\[$bit\]"}]]]

# ===========================================================================
# Pins before the patch
# ===========================================================================

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set old_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}


# ===========================================================================
# Core side: decode of 0x020, response and strobe
# ===========================================================================

# hit_abort is xfer_addr == 0x008, the word of byte address 0x020
set upper_low [eco_gate upper_low nor2 [list $addr_10_9_8 $addr_4_3] {}]
set low_11_7  [eco_gate low_11_7  nor2 [list $addr(11) $addr(7)] {}]
set low_6_2   [eco_gate low_6_2   nor2 [list $addr(6) $addr(2)] {}]
set part_a_n  [eco_gate part_a_n  nand2 [list $upper_low $low_11_7] {}]
set part_b_n  [eco_gate part_b_n  nand2 [list $low_6_2 $addr(5)] {}]
set hit_abort [eco_gate hit_abort nor2 [list $part_a_n $part_b_n] {}]

# An accepted ABORT access is never refused and reads as 0, so it clears
# the error bit and the three read bits that CTRL would set
set accept       [eco_gate accept       inv   [list $accept_n] {}]
set abort_take_n [eco_gate abort_take_n nand2 [list $accept $hit_abort] {}]
set abort_take   [eco_gate abort_take   inv   [list $abort_take_n] {}]
# The 2.0 netlist's accept term leaves out the engine's data state, since
# the read data's mux gives that state priority, so the read bits take the
# data state as well
set engine_data_n [register_net {u_core_regs/engine\\\[1\\\]$*} QN]
set read_take_n   [eco_gate read_take_n nand2 [list $abort_take $engine_data_n] {}]
set index 0
foreach iterm $response_d {
  set old_net  [$iterm getNet]
  set take_n   [expr {$index == 0 ? $abort_take_n : $read_take_n}]
  set kept_n   [eco_gate response_n$index nand2 [list $old_net $take_n] {}]
  eco_gate response$index inv [list $kept_n] [list $iterm]
  incr index
}

# The strobe, as its complement
set write_one   [eco_gate write_one nor2  [list $write_n $wdata0_n] {}]
set abort_n     [eco_gate abort_n   nand2 [list $abort_take $write_one] {}]

# ===========================================================================
# Framing: the abort ends the open block ahead of the beat
# ===========================================================================

# Gates on the open flag that feed only the abort count keep the flag and
# take "start or abort" in place of the start. Every other gate of the
# block rules takes the live flag, block_open & ~abort. The scan path and
# the flag's port to busy keep the register.
set count_gates {}
set live_loads  {}
foreach iterm [$open_n getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [output_net $inst] eq $open} {
    continue
  }
  set reached [reached_registers [output_net $inst]]
  set counts  [lsearch -all -inline -glob $reached {u_framing/cnt_aborted*}]
  if {[llength $counts] == [llength $reached]} {
    lappend count_gates $inst
  } elseif {[llength $counts] == 0} {
    lappend live_loads $iterm
  } else {
    utl::error FLW 1109 "eco1: [$inst getName] feeds the abort count and other registers"
  }
}
set live_true_loads {}
foreach iterm [$open getITerms] {
  if {[$iterm isInputSignal] && [string match u_framing/* [[$iterm getInst] getName]]} {
    lappend live_true_loads $iterm
  }
}
utl::info FLW 1110 "eco1: [llength $count_gates] count gates, [llength $live_loads] + [llength $live_true_loads] live loads"

set count_loads {}
foreach inst $count_gates {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in [list $start_n $port_start_n $port_valid_n]} {
      lappend count_loads $iterm
    }
  }
}

set live_n [eco_gate live_n nand2 [list $open $abort_n] $live_loads]
eco_gate live inv [list $live_n] $live_true_loads
set start_or_abort [eco_gate start_or_abort nand2 [list $start_n $abort_n] {}]
eco_gate start_or_abort_n inv [list $start_or_abort] $count_loads

# ===========================================================================
# Fabric side: 0x020 is mapped
# ===========================================================================

# The decode reads address bit 5 as 0 for 0x020, so that it takes the
# address as CTRL's and lets it through to the core. The held address keeps
# the bit from the port.
set decode_loads {}
foreach iterm [$haddr(5) getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set reached [reached_registers [output_net [$iterm getInst]]]
  if {[llength $reached] != 1 || [lindex $reached 0] ne {u_ahb_slave/access_addr\[5\]}} {
    lappend decode_loads $iterm
  }
}
set other_low   [eco_gate fabric_low_a  nor2  [list $haddr_11_10_7_6 $haddr_4_3] {}]
set other_low_b [eco_gate fabric_low_b  nor2  [list $haddr(8) $haddr(9)] {}]
set other_set   [eco_gate fabric_other  nand2 [list $other_low $other_low_b] {}]
set bit5_n      [eco_gate fabric_bit5_n oai21 [list $other_set $haddr(2) $haddr(5)] {}]
eco_gate fabric_bit5 inv [list $bit5_n] $decode_loads

# ===========================================================================
# Record of the patch
# ===========================================================================

utl::info FLW 1111 "eco1: [llength $eco_gates] spare gates used"
foreach gate $eco_gates {
  lassign $gate name function spare kind distance
  utl::info FLW 1112 [format "eco1: %-18s %-6s %-22s as %-6s %5s um from its pins" $name $function $spare $kind $distance]
}

# ===========================================================================
# Touched nets
# ===========================================================================

# Only the nets whose pins changed lose their wires: the new nets, the old
# nets that gave up or took a pin, and the tie nets of the used spares.
# Every other wire of 2.0 stays as it is.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} {
    continue
  }
  lappend touched $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1113 "eco1: [llength $touched] nets to route: [lsort $touched]"

# The patched database, and the DEF and net list that the routing session
# reads
write_db $results_dir/7_eco1_patched.odb
write_def $::env(OBJECTS_DIR)/7_eco1_patched.def
set output [open $::env(OBJECTS_DIR)/7_eco1_touched.txt w]
puts $output [join [lsort $touched] \n]
close $output
utl::info FLW 1114 [format "eco1: patch written in %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
