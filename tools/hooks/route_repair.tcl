# ==============================================================================
# route_repair.tcl  laypnr timing repair on extracted wires
# ==============================================================================

# Setup and hold are repaired on extracted parasitics, with the nets that
# change routed again, and a round that loses is taken back.
repair_routed_timing \
    -setup_margin $route(setup_margin) \
    -hold_margin $route(hold_margin) \
    -hold_args [list -max_buffer_percent $post_cts(hold_buffers)] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -top_routing_layer $route(top_layer)]
