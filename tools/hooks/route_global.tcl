# ==============================================================================
# route_global.tcl  laypnr options for hold repair on global routes
# ==============================================================================

# As on the tree, ends that already meet the hold margin get no padding where
# the level asks for none. On the slice that padding took over 1,000 buffers
# for a few dozen ends that missed.
if {[info exists post_cts(pad_met_ends)] && !$post_cts(pad_met_ends)} {
    lappend hold_options -hold_missed_only
}
