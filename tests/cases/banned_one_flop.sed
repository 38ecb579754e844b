# ==============================================================================
# banned_one_flop.sed  One scan flop back on its banned size
# ==============================================================================

# Run on a copy of a level's netlist after the ECO. The first SDFHx2 flop
# becomes SDFHx1 again, so the banned-cell check must fail on that cell.
0,/^ SDFHx2_ASAP7_75t_L /s//  SDFHx1_ASAP7_75t_L /
