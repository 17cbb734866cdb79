# ===========================================================================
# scan_swap.tcl : plain flops to scan flops
# ===========================================================================

# Yosys maps every flop to DFFHQN, and scan_replace does not run on ASAP7, so
# each one is rebuilt here as the SDFH of the same drive and flavour. SE
# joins scan_en now. Until the chains are stitched after global placement,
# SI takes the flop's own QN, so that no scan input is left open or
# unconstrained. SDFH has only QN, like DFFHQN, so the function is kept.
# The reset synchronizer's first flops have an asynchronous clear, which no
# scan flop has, and they stay out of scan.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "scan_swap: no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}__qn"]
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 922 "scan_swap: $swapped flops swapped, [llength $kept] kept"
foreach entry $kept {
  if {![regexp {^u_reset_sync[./].* \(DFFASRHQN} $entry]} {
    utl::error FLW 923 "scan_swap: $entry has no scan twin"
  }
}

# OpenSTA drops a destroyed instance from the exceptions that name it, which
# leaves them empty or wider than written. The constraints are read afresh
# on the new instances.
sta::clear_sta
read_sdc $::env(EQ_SDC)
