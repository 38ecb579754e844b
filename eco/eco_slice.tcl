# ==============================================================================
# eco_slice.tcl  Kit update of the routed slice
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# The start is the slice's final database, linked in as 0_start, and is timed
# on the updated kit's libraries and extraction rules.
load_with_tree 0_start placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/0_start.spef
read_spef $results/0_start.spef
write_summary eco_before

set replacements [read_replacements $platform]
set before       [count_banned $replacements]
set start_cells  [cell_state]
set start_wires  [wire_state]
set start_blocks [block_places]

# ------------------------------------------------------------------------------
# Swaps and legalization
# ------------------------------------------------------------------------------

remove_fillers
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set swapped [swap_banned $replacements]
puts "Swapped [dict size $swapped] banned instances"

# The updated rules slow the clock edges too: sinks over the slice's slew
# target at SS move to a copy of their leaf buffer (flow/clock_split.tcl).
source $::env(FLOW_DIR)/clock_split.tcl
set split_nets {}
if {[info exists route(clock_slew_ps)]} {
    set split_nets [split_slow_clock_sinks SS $route(clock_slew_ps)]
}

# SRAMs and pins are fixed, and every unchanged cell is locked until the
# repair is done.
set locked [lock_unchanged $start_cells]
detailed_placement
check_placement -verbose
if {[block_places] ne $start_blocks} {
    error "legalization moved an SRAM"
}

set cleared [clear_touched_wires $start_cells]
destroy_wires $split_nets
puts "Cleared the wires of $cleared nets"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and repair
# ------------------------------------------------------------------------------

set route_options [list -output_drc $reports/eco_route_drc.rpt -top_routing_layer $route(top_layer) -verbose 1]
run_hook route_detail
detailed_route {*}$route_options

# Setup, hold, slew and capacitance on extracted wires of the updated rules.
# Unchanged cells stay locked, so that new buffers find room in the gaps
# and no start cell moves for them.
run_hook route_repair
unlock $locked

set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set listing [open $reports/eco_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $listing]]
    close $listing
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Saved as the routed stage that the flow's finishing step reads
save_stage 11_route
set after [count_banned $replacements]
write_eco_figures $reports/eco_figures.txt $start_cells $start_wires $before $swapped [list \
    [format "%-28s %8d" "banned after" [tcl::mathop::+ 0 {*}[dict values $after]]] \
    [format "%-28s %8d" "router violations" $markers] \
    [format "%-28s %8d" "antenna violations" $antennas]]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/11_route.spef
read_spef $results/11_route.spef
write_summary eco_route [list "router violations $markers" "antenna violations $antennas"]
if {[dict size $after] > 0} {
    error "banned cells remain: $after"
}
if {$markers > 0 || $antennas > 0} {
    error "the ECO route leaves $markers router violations and $antennas antenna violations"
}
