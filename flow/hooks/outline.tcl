# ===========================================================================
# outline.tcl : core outline from the synthesized cell area
# ===========================================================================

# ORFS reads DIE_AREA and CORE_AREA after this hook, so the outline is set
# here, before initialize_floorplan, and the rest of the floorplan follows in
# floorplan.tcl.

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

# Width is snapped to the site and M1 track pitch, height to a pair of rows
# so that both rails of the top row follow the pattern of the bottom one.
set x_step 0.108
set y_step 0.54

set core_area [expr {$cell_area / $::env(EQ_UTILIZATION)}]
set width     [expr {sqrt($core_area * $::env(EQ_ASPECT))}]
set height    [expr {$core_area / $width}]
set width     [expr {round($width / $x_step) * $x_step}]
set height    [expr {round($height / $y_step) * $y_step}]

set margin $::env(EQ_CORE_MARGIN)
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set die_ux  [expr {$core_ux + $margin}]
set die_uy  [expr {$core_uy + $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0.0 0.0 $die_ux $die_uy]
unset -nocomplain ::env(CORE_UTILIZATION)

# The check of the floorplan compares the outline with this figure
odb::dbDoubleProperty_create $block eq_synth_cell_area $cell_area

utl::info FLW 902 [format "outline: cell area %.1f um2, core %.3f x %.3f um (%.1f%%), die %s" \
  $cell_area $width $height [expr {100.0 * $cell_area / ($width * $height)}] $::env(DIE_AREA)]
