# ==============================================================================
# route_detail.tcl  Detailed route and antenna check
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl
load_with_tree 10_groute global

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set route_options [list -output_drc $reports/11_route_drc.rpt -top_routing_layer $route(top_layer) -verbose 1]
run_hook route_detail
detailed_route {*}$route_options

# A hook may repair timing on extracted wires and route again.
run_hook route_repair

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/11_route_antenna.rpt]
set markers 0
if {[file exists $reports/11_route_drc.rpt]} {
    set listing [open $reports/11_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $listing]]
    close $listing
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

save_stage 11_route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/11_route.spef
read_spef $results/11_route.spef
write_summary 11_route [list "router violations $markers" "antenna violations $antennas"]
if {$markers > 0 || $antennas > 0} {
    error "detailed route leaves $markers router violations and $antennas antenna violations"
}
