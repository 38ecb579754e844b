# ==============================================================================
# slice_grid.tcl  Slice grid: M1 and M2 rails, M5 and M6 straps
# ==============================================================================

# The M6 straps are the block's power pins, which the top reaches from above.
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supplies are M4 stripes, reached by the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
    -halo [list $macro(halo) $macro(halo) $macro(halo) $macro(halo)]
add_pdn_connect -grid sram -layers {M4 M5}
