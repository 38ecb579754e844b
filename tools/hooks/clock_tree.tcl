# ==============================================================================
# clock_tree.tcl  laypnr options for the clock tree
# ==============================================================================

# laypnr spends skew on data paths unless -max_skew bounds it, and the skew
# budget over both levels is 100 ps.
lappend cts_options -max_skew $cts(max_skew)
