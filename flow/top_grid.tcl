# ==============================================================================
# top_grid.tcl  Top grid: rails in the spine and an M8 and M9 mesh
# ==============================================================================

# Rails on M1 and M2 feed the spine and channel rows, M5 straps lift them, and
# the M8 and M9 mesh spans the die. The slices' M6 straps join the M9 straps
# that cross them by via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) \
    -pitch $pdn(m8_pitch) -offset [expr {$pdn(m8_pitch) / 2}]
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing $pdn(m9_spacing) \
    -pitch $pdn(m9_pitch) -offset [expr {$pdn(m9_pitch) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Via stacks and M8 to M9 vias at the default cut pitch break the deck's
# spacing on V6 and V8. A pitch of 0.34 um across and 0.114 um along suits
# both.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn(stack_cut)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut)

define_pdn_grid -name slices -macro -cells $floorplan(block_master) -voltage_domains CORE \
    -halo [list $macro(halo) $macro(halo) $macro(halo) $macro(halo)]
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch $pdn(stack_cut)
