# ==============================================================================
# post_cts.tcl  laypnr options for hold repair on the tree
# ==============================================================================

# laypnr pads ends that already meet the hold margin unless told not to. On
# the slice that padding took about 1,000 buffers, most of them on outputs.
if {[info exists post_cts(pad_met_ends)] && !$post_cts(pad_met_ends)} {
    lappend hold_options -hold_missed_only
}
