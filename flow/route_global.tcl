# ==============================================================================
# route_global.tcl  Global route, its congestion and timing
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl
load_with_tree 9_post_cts placement
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The route is kept even with overflow, so that its congestion map and
# timing can be read. Overflow counts against the capacity less the layer
# reserves, and edges short of real tracks are counted apart. The stage fails
# afterwards if any edge is short of real tracks. A route that ends clean
# prints no overflow message, so every route prints its final congestion
# table, whose total is the overflow left after the last round.
proc route_and_count {args} {
    utl::redirectStringBegin
    set failed [catch {global_route {*}$args -verbose} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    set overflow {}
    set short {}
    set final {}
    foreach line [split $log \n] {
        if {[regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$} $line -> tracks rest]} {
            set overflow $tracks
            if {[string match "all have free tracks*" $rest]} {
                set short 0
            }
        } elseif {[regexp {GRT-9038\] Overflow: (\d+) tracks on \d+ gcell edges, (\d+) edges short of tracks} $line -> tracks edges]} {
            set overflow $tracks
            set short $edges
        } elseif {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
            set final $total
        }
    }
    if {$final ne ""} {
        set overflow $final
        if {$final == 0} {
            set short 0
        }
    }
    if {$overflow eq "" || $short eq ""} {
        error "the router printed no overflow figure"
    }
    return [list $overflow $short]
}

set route_options [list -allow_congestion -congestion_report_file $reports/10_groute_congestion.rpt]
set hold_options  [list -hold -hold_margin $post_cts(hold_margin) -max_buffer_percent $post_cts(hold_buffers)]
run_hook route_global
lassign [route_and_count {*}$route_options] overflow short
puts "First global route: overflow $overflow tracks, $short edges short of tracks"

estimate_parasitics -global_routing
write_summary 10_groute_first [list "overflow $overflow" "edges short of tracks $short"]

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $post_cts(setup_margin)
repair_timing {*}$hold_options
detailed_placement
check_placement -verbose
lassign [route_and_count -end_incremental] overflow short

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
if {[info exists route(cut_script)]} {
    source $::env(FLOW_DIR)/$route(cut_script)
}
write_summary 10_groute [list "overflow $overflow" "edges short of tracks $short"]
write_guides $results/10_groute.guide
save_stage 10_groute

if {$short > 0} {
    error "global route leaves $short gcell edges short of tracks"
}
