# ==============================================================================
# route_repair.tcl  laypnr timing repair on extracted wires
# ==============================================================================

# Setup and hold are repaired on extracted parasitics, with the nets that
# change routed again, and a round that loses is taken back. Ends that meet
# the hold margin get no padding where the level asks for none.
set hold_args [list -max_buffer_percent $post_cts(hold_buffers)]
if {[info exists post_cts(pad_met_ends)] && !$post_cts(pad_met_ends)} {
    lappend hold_args -hold_missed_only
}
repair_routed_timing \
    -setup_margin $route(setup_margin) \
    -hold_margin $route(hold_margin) \
    -hold_args $hold_args \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -top_routing_layer $route(top_layer)]
