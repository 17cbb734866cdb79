# ===========================================================================
# outline.tcl : frozen outline and the utilization it gives
# ===========================================================================

# The die and core were fixed at RTL freeze and are settings of the flow.
# ORFS reads DIE_AREA and CORE_AREA after this hook, so they are set here,
# before initialize_floorplan, and the rest of the floorplan follows in
# floorplan.tcl.

foreach name {EQ_DIE_AREA EQ_CORE_AREA} {
  if {![info exists ::env($name)] || [llength $::env($name)] != 4} {
    utl::error FLW 903 "outline: $name must give four coordinates in um"
  }
}
set ::env(DIE_AREA)  $::env(EQ_DIE_AREA)
set ::env(CORE_AREA) $::env(EQ_CORE_AREA)
unset -nocomplain ::env(CORE_UTILIZATION)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell area, memories included
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {$cell_area <= 0.0} {
  utl::error FLW 901 "outline: the netlist has no cell area"
}

lassign $::env(EQ_CORE_AREA) core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# The check of the floorplan holds this figure near the starting utilization
odb::dbDoubleProperty_create $block eq_synth_cell_area $cell_area

utl::info FLW 902 [format "outline: cell area %.1f um2 in the frozen core of %.2f x %.2f um, %.1f%% utilization, die %s" \
  $cell_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
  [expr {100.0 * $cell_area / $core_area}] $::env(DIE_AREA)]
