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

# Clock sinks that the routed leaf nets leave over the level's slew target
# at SS get a copy of their leaf buffer beside them (flow/clock_split.tcl),
# and the nets that changed are routed again, ahead of the timing repair.
if {[info exists route(clock_slew_ps)]} {
    source $::env(FLOW_DIR)/clock_split.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/11_route_split.spef
    read_spef $results/11_route_split.spef
    set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
    foreach {layer adjustment} $route(layer_adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set split_nets [split_slow_clock_sinks SS $route(clock_slew_ps)]
    if {[llength $split_nets]} {
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_split_* [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        check_placement -verbose
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        destroy_wires $split_nets
    }
    global_route -end_incremental
    if {[llength $split_nets]} {
        detailed_route {*}$route_options
    }
}

# A hook may repair timing on extracted wires and route again.
run_hook route_repair

# Outputs that the repair left under the level's setup margin at SS take a
# stronger port buffer (flow/port_upsize.tcl); the nets are routed again and
# the repair runs once more, for hold at the faster ports.
if {[info exists route(output_buffer)]} {
    source $::env(FLOW_DIR)/clock_split.tcl
    source $::env(FLOW_DIR)/port_upsize.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/11_route_ports.spef
    read_spef $results/11_route_ports.spef
    set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
    foreach {layer adjustment} $route(layer_adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set upsized [upsize_slow_output_buffers SS $route(output_margin) $route(output_buffer)]
    if {[dict size $upsized]} {
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $upsized [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        check_placement -verbose
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        destroy_wires [cell_nets [dict values $upsized]]
    }
    global_route -end_incremental
    if {[dict size $upsized]} {
        detailed_route {*}$route_options
        run_hook route_repair
    }
    puts "Upsized [dict size $upsized] output port buffers"
}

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
