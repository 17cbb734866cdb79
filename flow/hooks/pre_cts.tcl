# ===========================================================================
# pre_cts.tcl : clock wire estimate and memory clock pins
# ===========================================================================

# Clock nets route on M4 to M7. The platform's clock estimate is 51 ohm/um,
# nearly three times M5's, and makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# The tree builder puts the memories on a macro tree of their own, which
# clocks them well ahead of the registers that they exchange data with. Their
# clock pins leave the net here and join the register tree after it is built.
set ::eq_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  lappend ::eq_memory_clocks [list [$inst getName] [$clock_net getName]]
  $clock_pin disconnect
  utl::info FLW 970 "pre_cts: [$inst getName] leaves [$clock_net getName] until the tree is built"
}
