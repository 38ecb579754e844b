# ==============================================================================
# slvt_lvt_to_slvt.sed  Inverters, buffers and AND-OR cells moved to SLVT
# ==============================================================================

# Run on a copy of the placed slice DEF. About half of its cells become SLVT,
# so the SLVT check must fail at the slice and for the whole block.
/^COMPONENTS/,/^END COMPONENTS/ s/ \(INV\|BUF\|AO\|OA\)\([A-Za-z0-9]*\)_ASAP7_75t_L / \1\2_ASAP7_75t_SL /
