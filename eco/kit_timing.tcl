# ==============================================================================
# kit_timing.tcl  Timing of one routed level on given parasitics
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

set corner   $::env(KIT_CORNER)
set database $::env(KIT_DATABASE)
set spef     $::env(KIT_SPEF)
foreach file [list $database $spef] {
    if {![file readable $file]} {
        error "missing $file"
    }
}

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------

load_libraries [list $corner]
read_db $database

if {[info exists ::env(KIT_SWAP)] && $::env(KIT_SWAP) ne ""} {
    source $::env(KIT_SWAP)
}

# Parasitics come before the constraints, which take the port budgets from
# the mean clock arrival, and again after them for the output loads.
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(CONSTRAINTS_DIR)/$design.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set out [open $::env(KIT_REPORT) w]
puts $out "level $design corner $corner parasitics $spef"

# ------------------------------------------------------------------------------
# Trial repair
# ------------------------------------------------------------------------------

# Setup repair by sizing and buffering to the level's own margin after
# routing, with the banned cells barred and new wires on the updated RC. It
# changes the session's netlist only, and shows what an ECO could recover.
if {[info exists ::env(KIT_REPAIR)] && $::env(KIT_REPAIR)} {
    source $::env(KIT_DONT_USE)
    source [file dirname $::env(KIT_DONT_USE)]/setRC.tcl
    set_dont_use $cells(dont_use)
    set_dont_use $kit(dont_use)

    set masters {}
    foreach cell [get_cells *] {
        dict set masters [get_full_name $cell] [get_property $cell ref_name]
    }
    puts $out [format "repair from %.1f to margin %s" [worst_slack -max] $route(setup_margin)]
    repair_timing -setup -setup_margin $route(setup_margin)

    set resized 0
    set added 0
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {![dict exists $masters $name]} {
            incr added
        } elseif {[dict get $masters $name] ne [get_property $cell ref_name]} {
            incr resized
        }
    }
    puts $out "repair resized $resized added $added"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    sta::with_output_to_variable text {
        report_checks -path_delay $side -slack_max 0 -format end -group_path_count 1000000 -endpoint_path_count 1
    }
    puts $out [format "%s worst %.1f tns %.1f failing %d" $check $worst \
        [total_negative_slack -$side] [regexp -all {VIOLATED} $text]]
    sta::with_output_to_variable text {
        report_checks -path_delay $side -format end -group_path_count 8 -endpoint_path_count 1 \
            -sort_by_slack -digits 1
    }
    puts $out $text
    sta::with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
            -fields {capacitance slew fanout} -digits 1
    }
    puts $out $text
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

# Each core_clk sink is taken midway between its early and late arrival, as
# in the flat check. A hardened block's clock pin counts apart, since its own
# tree lies behind it.
set groups {}
foreach sink [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    set early [get_property $sink arrival_min_rise]
    set late  [get_property $sink arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    set instance [$sink instance]
    set kind [expr {[get_property $instance ref_name] eq "wcb_slice" ? "blocks" :
                    [get_property $instance is_memory] ? "memories" : "registers"}]
    if {![dict exists $groups $kind]} {
        dict set groups $kind [list count 0 earliest $arrival latest $arrival latest_late $late]
    }
    dict set groups $kind count [expr {[dict get $groups $kind count] + 1}]
    dict set groups $kind earliest    [expr {min([dict get $groups $kind earliest], $arrival)}]
    dict set groups $kind latest      [expr {max([dict get $groups $kind latest], $arrival)}]
    dict set groups $kind latest_late [expr {max([dict get $groups $kind latest_late], $late)}]
}
dict for {kind group} $groups {
    dict with group {
        puts $out [format "insertion %s count %d earliest %.1f latest %.1f spread %.1f late %.1f" \
            $kind $count $earliest $latest [expr {$latest - $earliest}] $latest_late]
    }
}

close $out
