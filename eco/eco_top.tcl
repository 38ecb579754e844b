# ==============================================================================
# eco_top.tcl  Kit update of the routed top level
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# The start is the top's final database, linked in as 0_start, and is timed
# on the updated kit's libraries and extraction rules, with the slices' views
# from their own ECO.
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

# ------------------------------------------------------------------------------
# Clock root chain
# ------------------------------------------------------------------------------

# The buffers from the core_clk port to the trunk's first branch take
# BUFx12f. On the tree of release 1.0 the updated capacitance took the latest
# flat arrival past the 600 ps cap at SS, and of the buffer sizes tried on
# these stages BUFx12f gave the earliest arrival. The placed trunk is built of
# BUFx12f, so it passes unchanged. The stages are common to every sink of both
# levels, so the skew stays as it was.
set root_master BUFx12f_ASAP7_75t_SL
set root_chain {}
set net [[[ord::get_db_block] findBTerm core_clk] getNet]
while 1 {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {[llength $sinks] != 1 || ![string match BUF* [[[lindex $sinks 0] getMaster] getName]]} break
    set buffer [lindex $sinks 0]
    lappend root_chain $buffer
    set net [[$buffer findITerm Y] getNet]
}
if {[llength $root_chain] == 0} {
    error "no buffer follows the core_clk port"
}
foreach buffer $root_chain {
    set master [[$buffer getMaster] getName]
    if {$master eq $root_master} continue
    if {![replace_cell [$buffer getName] $root_master]} {
        error "[$buffer getName] could not take $root_master"
    }
    puts "Clock root [$buffer getName]: $master to $root_master"
}

# Slices and pins are fixed, and every unchanged cell is locked until the
# repair is done.
set locked [lock_unchanged $start_cells]
detailed_placement
check_placement -verbose
if {[block_places] ne $start_blocks} {
    error "legalization moved a slice"
}

set cleared [clear_touched_wires $start_cells]
puts "Cleared the wires of $cleared nets"

# The clock trunk is routed again with the touched nets. Kept as it was, its
# long segments written at the default width took the rerouted nets beside
# them at minimum spacing.
lassign $cts(ndr) trunk_rule
set trunk 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $trunk_rule || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr trunk
}
puts "Cleared the wires of $trunk trunk nets"

global_route -end_incremental
source $::env(FLOW_DIR)/$route(cut_script)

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
