# ===========================================================================
# scan_shift.tcl : scan netlist and traced chains from a database
# ===========================================================================

# Run as: EQ_DB=4_cts.odb EQ_OUT=build/checks/scan openroad -exit -no_init scripts/scan_shift.tcl
#
# Writes eq_slice.v (no supply pins) and chains.memh, one word a chain:
# [15:0] flops, [16] the chain inverts, [17] clocked by hclk, [31] traced.

proc give_up {message} {
  puts "scan_shift: FAIL: $message"
  exit 1
}

if {![info exists ::env(EQ_DB)] || ![file readable $::env(EQ_DB)]} {
  give_up "no readable database in EQ_DB"
}
if {![info exists ::env(EQ_OUT)]} {
  give_up "no output folder in EQ_OUT"
}
file mkdir $::env(EQ_OUT)

if {[catch {read_db $::env(EQ_DB)} message]} {
  give_up "cannot read $::env(EQ_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(EQ_DB) holds no design"
}

# ===========================================================================
# Cell classes
# ===========================================================================

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_of $inst]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|CKBUF|HB|INV|CKINV)} [master_of $inst]]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The input port at the root of a net, through repeaters and clock gates
proc port_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[single_input $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ===========================================================================
# Next stage of a chain
# ===========================================================================

# Every SI pin and scan output port reachable from a net through repeaters,
# each with the number of inverters passed on the way
proc scan_sinks {net} {
  set sinks {}
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry current inversions
      if {$current eq "NULL" || [dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
          lappend sinks [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend sinks [list flop $inst $inversions]
        } elseif {[is_repeater $inst]} {
          set output [single_output $inst]
          if {$output ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

# ===========================================================================
# Scan enable and clocks
# ===========================================================================

set failures {}
set flop_clock [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set enable_root [port_root [[$inst findITerm SE] getNet]]
  if {$enable_root ne "scan_en"} {
    lappend failures "[$inst getName]: SE is not driven from scan_en"
  }
  dict set flop_clock $inst [port_root [[$inst findITerm CLK] getNet]]
}
utl::info FLW 961 "scan_shift: [dict size $flop_clock] scan flops"

# ===========================================================================
# Chains
# ===========================================================================

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if {$chain_count == 0} {
  give_up "no scan_in ports"
}

set on_chain [dict create]
set words {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend failures "chain $index: scan_in\[$index\] is missing or unconnected"
    lappend words 0
    continue
  }

  set net        [$port getNet]
  set length     0
  set inversions 0
  set clocks     {}
  set ending     ""
  while {$ending eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks { expr {[lindex $sink 0] eq "flop" ? [[lindex $sink 1] getName] : [lindex $sink 1]} }]
      set ending "fans out to [llength $sinks] scan inputs after $length flops ($names)"
      break
    }
    lassign [lindex $sinks 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        set ending "ends on $target"
      } else {
        set ending done
      }
      break
    }
    if {[dict exists $on_chain $target]} {
      set ending "reaches [$target getName] a second time"
      break
    }
    dict set on_chain $target $index
    incr length
    incr inversions
    if {[dict get $flop_clock $target] ni $clocks} {
      lappend clocks [dict get $flop_clock $target]
    }
    set net [[$target findITerm QN] getNet]
  }

  if {$ending ne "done"} {
    lappend failures "chain $index: $ending"
    lappend words 0
    continue
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk hclk}} {
    lappend failures "chain $index: clocked by '[join $clocks {, }]'"
  }
  set hclk   [expr {[lindex $clocks 0] eq "hclk"}]
  set parity [expr {$inversions % 2}]
  utl::info FLW 962 "scan_shift: chain $index, $length flops on [join $clocks {, }], [expr {$parity ? {inverting} : {not inverting}}]"
  lappend words [format %08x [expr {(1 << 31) | ($hclk << 17) | ($parity << 16) | $length}]]
}

set stray [expr {[dict size $flop_clock] - [dict size $on_chain]}]
if {$stray > 0} {
  set names {}
  dict for {inst clock} $flop_clock {
    if {![dict exists $on_chain $inst] && [llength $names] < 5} {
      lappend names [$inst getName]
    }
  }
  lappend failures "$stray scan flops lie on no chain (first: [join $names {, }])"
}

# ===========================================================================
# Outputs
# ===========================================================================

set handle [open [file join $::env(EQ_OUT) chains.memh] w]
puts $handle "// chains traced from [file normalize $::env(EQ_DB)]"
puts $handle [join $words \n]
close $handle

write_verilog [file join $::env(EQ_OUT) eq_slice.v]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "scan_shift: FAIL: $failure"
  }
  exit 1
}
puts "scan_shift: $chain_count chains traced, [dict size $on_chain] flops"
