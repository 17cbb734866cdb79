# ===========================================================================
# pdn.tcl : power grid, rails to the M9 mesh
# ===========================================================================

# ===========================================================================
# Supplies
# ===========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================

define_pdn_grid -name core -voltage_domains {CORE} -pins {M9}

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps. Signals leave M5 to M7 nearly empty, so the straps are dense there.
# The offsets of M7 and M9 put a VDD strap over the survivor memories on the
# east edge, whose current would otherwise reach the mesh along M6. They
# count from the west edge of the core and hold for its width of 142.02 um.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 1.0

# Mesh, supply pins on M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 6.07

# Vias. The default V6 arrays stand 34 nm apart where the rules want 45, and
# the default V8 arrays break the GDS wire rules, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Memory grids
# ===========================================================================

# Each memory has VDD and VSS straps on M4 across its width, which its own
# M5 straps pick up and join to the core grid's M6. A 64x21 memory draws
# its power through a 5.5 um width, so its M5 straps are twice as dense.
define_pdn_grid -name coefficient_memory -macro -cells {fakeram7_128x64} \
  -voltage_domains {CORE} -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid coefficient_memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5

add_pdn_connect -grid coefficient_memory -layers {M4 M5}
add_pdn_connect -grid coefficient_memory -layers {M5 M6}

define_pdn_grid -name small_memories -macro -cells {fakeram7_64x21} \
  -voltage_domains {CORE} -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid small_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3

add_pdn_connect -grid small_memories -layers {M4 M5}
add_pdn_connect -grid small_memories -layers {M5 M6}
