# ===========================================================================
# eco1_splice.tcl : routes of ECO 1's touched nets into the patched database
# ===========================================================================

set start_time  [clock seconds]
set source_dir  $::env(EQ_ECO_SOURCE)
set results_dir $::env(RESULTS_DIR)
set objects     $::env(OBJECTS_DIR)

foreach path [list $results_dir/7_eco1_patched.odb $objects/7_eco1_routed.odb \
                   $objects/7_eco1_touched.txt $objects/7_eco1_rerouted.txt \
                   $source_dir/6_final.sdc $source_dir/6_final.spef] {
  if {![file readable $path]} {
    utl::error FLW 1131 "eco1_splice: cannot read $path"
  }
}

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $results_dir/7_eco1_patched.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $objects/7_eco1_routed.odb
set scratch_block [[$scratch_db getChip] getBlock]

# The touched nets, whose 2.0 wires the patch removed, and the nets that
# the routing stage routed, which add the released neighbours
foreach {list file} {touched 7_eco1_touched.txt rerouted 7_eco1_rerouted.txt} {
  set input [open $objects/$file]
  set $list [split [string trim [read $input]] \n]
  close $input
}

# ===========================================================================
# Wire copy
# ===========================================================================

# The scratch wire is decoded and encoded again in the patched block, with
# layers, vias, pins and branch points looked up there by name
proc copy_wire {source_net net} {
  global block tech

  set source_wire [$source_net getWire]
  set wire [odb::dbWire_create $net]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source_wire
  $encoder begin $wire
  set junctions {}

  while {1} {
    set op [$decoder next]
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_SHORT {
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_VWIRE {
        $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
      } \
      $::odb::dbWireDecoder_VIA {
        set source_via [$decoder getVia]
        set via [$block findVia [$source_via getName]]
        if {$via eq "NULL"} {
          set via [odb::dbVia_copy $block $source_via]
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      } \
      $::odb::dbWireDecoder_RECT {
        # getRect has no Tcl binding. The four offsets are the data words
        # from the opcode's index on.
        set index [$decoder getJunctionId]
        $encoder addRect {*}[lmap offset {0 1 2 3} {$source_wire getData [expr {$index + $offset}]}]
      } \
      $::odb::dbWireDecoder_ITERM {
        set source_iterm [$decoder getITerm]
        set inst [$block findInst [[$source_iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$source_iterm getMTerm] getName]]
      } \
      $::odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } \
      default {
        utl::error FLW 1133 "eco1_splice: [$net getName] has wire opcode $op, which the copy does not handle"
      }
  }
  $encoder end
}

foreach name $rerouted {
  set net        [$block findNet $name]
  set source_net [$scratch_block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    if {$name in $touched} {
      utl::error FLW 1132 "eco1_splice: touched net $name still has a wire"
    }
    odb::dbWire_destroy [$net getWire]
  }
  if {$net eq "NULL" || $source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
    utl::error FLW 1134 "eco1_splice: $name is missing or has no route"
  }
  copy_wire $source_net $net
  set copy  [$net getWire]
  set route [$source_net getWire]
  if {[$copy length] != [$route length] || [$copy count] != [$route count]} {
    utl::error FLW 1135 "eco1_splice: the copy of $name differs in size from its route"
  }
}
utl::info FLW 1136 "eco1_splice: routes of [llength $rerouted] nets copied, [llength $touched] touched by the patch"

# ===========================================================================
# Result and timing
# ===========================================================================

write_db $objects/7_eco1_spliced.odb
file copy -force $source_dir/6_final.sdc $results_dir/6_1_fill.sdc
file copy -force $source_dir/6_final.sdc $results_dir/6_final.sdc

source $::env(SET_RC_TCL)
set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(EQ_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $objects/7_eco1.spef
read_spef -corner slow $objects/7_eco1.spef
read_spef -corner fast $objects/7_eco1.spef

set failed 0
foreach corner {slow fast} {
  set setup [sta::worst_slack -corner $corner -max]
  set hold  [sta::worst_slack -corner $corner -min]
  utl::info FLW 1137 [format "eco1_splice after %-4s  setup %8.2f ps  hold %8.2f ps" $corner $setup $hold]
  if {$setup < 0.0 || $hold < 0.0} {
    set failed 1
  }
}
report_checks -path_delay max -through [get_nets eco1_*] -group_path_count 5 -format end -corner slow
report_checks -path_delay min -through [get_nets eco1_*] -group_path_count 5 -format end -corner fast
report_checks -path_delay max -through [get_nets eco1_abort_n] -corner slow -fields {net fanout}

utl::info FLW 1138 [format "eco1_splice: %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
if {$failed} {
  file rename -force $objects/7_eco1_spliced.odb $results_dir/7_eco1-failed.odb
  utl::error FLW 1139 "eco1_splice: the patched layout misses timing, kept as 7_eco1-failed.odb"
}
