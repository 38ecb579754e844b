# ==============================================================================
# top_grid.tcl  Top grid: rails in the spine and an M8 and M9 mesh
# ==============================================================================

# Rails on M1 and M2 feed the spine and channel rows, M5 straps lift them, and
# M8 and M9 straps span the die. Over each slice a mesh of its own, M7 and a
# dense M8, joins the slice's M6 straps to every M9 strap that crosses it.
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
# A stack's M6 and M7 pads take the size of the crossing unless capped, and
# over 0.64 um they break the width rule; five rows keep them under it (0.51
# um) with as many cuts as that allows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn(stack_cut) -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut)

# The core grid leaves M8 off the slices. Their own M8 straps, 2 um wide on
# both nets with 1 um between, carry current sideways between the M9 straps
# that the bumps feed and the rest, a job the slices' 0.288 um M6 straps did
# before. M7 straps drop it to the M6 straps at each crossing, which keeps
# every M6 and M7 pad to the width of a strap.
define_pdn_grid -name slices -macro -cells $floorplan(block_master) -voltage_domains CORE \
    -halo [list $macro(halo) $macro(halo) $macro(halo) $macro(halo)]
add_pdn_stripe -grid slices -layer M7 -width $pdn(slice_m7_width) -spacing $pdn(slice_m7_spacing) \
    -pitch $pdn(slice_m7_pitch) -offset $pdn(slice_m7_offset) -snap_to_grid
add_pdn_stripe -grid slices -layer M8 -width $pdn(slice_m8_width) -spacing $pdn(slice_m8_spacing) \
    -pitch $pdn(slice_m8_pitch) -offset $pdn(slice_m8_offset)
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $pdn(stack_cut)
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch $pdn(stack_cut)
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut)
