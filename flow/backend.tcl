# ==============================================================================
# backend.tcl  Loading behind the clock tree, and stage figures
# ==============================================================================

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# constraints measure when they are read. Parasitics therefore come first, as
# sign-off reads them, and again after the constraints, whose loads would
# otherwise be timed on the old ones.
proc load_with_tree {stage parasitics {corners {SS FF}}} {
    set ::clock_tree_built 1
    load_libraries $corners
    read_db $::results/$stage.odb
    wire_values
    read_parasitics $stage $parasitics
    load_constraints $corners
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
    read_parasitics $stage $parasitics
}

proc read_parasitics {stage kind} {
    switch $kind {
        placement { estimate_parasitics -placement }
        global    { estimate_parasitics -global_routing }
        extracted { read_spef $::results/$stage.spef }
        default   { error "unknown parasitics $kind" }
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Worst slack of every scene, total negative slack, clock latency and skew,
# and the cell count, into REPORTS/STAGE_summary.txt and the log.
proc write_summary {stage {extra {}}} {
    set path $::reports/${stage}_summary.txt
    set summary [open $path w]

    foreach scene [get_scenes] {
        set name [$scene name]
        foreach side {max min} {
            sta::with_output_to_variable text {
                report_checks -path_delay $side -scenes $name -format slack_only -digits 1
            }
            set values [regexp -all -inline {\-?[0-9]+\.[0-9]+} $text]
            set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
            puts $summary [format "slack %-10s %-3s %10s ps" $name $side $worst]
        }
    }
    foreach side {max min} {
        sta::with_output_to_variable text { report_tns -$side -digits 1 }
        if {[regexp {(-?[0-9.]+)} $text -> tns]} {
            puts $summary [format "tns   %-14s %10s ps" $side $tns]
        }
    }

    # Latency and skew of the functional scenes, rising edges; macros and
    # clock gates count as sinks here, as in the timer's own reports.
    foreach scene [get_scenes] {
        set name [$scene name]
        if {[string match shift_* $name]} continue
        sta::with_output_to_variable text { report_clock_latency -scenes $name -digits 1 }
        if {[regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> low high]} {
            puts $summary [format "clock %-10s latency %6.1f to %6.1f ps" $name $low $high]
        }
        foreach check {setup hold} {
            sta::with_output_to_variable text { report_clock_skew -$check -scenes $name -digits 1 }
            if {[regexp {(-?[0-9.]+) \w+ skew} $text -> skew]} {
                puts $summary [format "clock %-10s %-5s skew %6.1f ps" $name $check $skew]
            }
        }
    }

    set counts {cells 0 buffers 0 slvt 0}
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        dict incr counts cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL [$master getName]]} { dict incr counts slvt }
        if {[string match BUF* [$master getName]]} { dict incr counts buffers }
    }
    puts $summary [format "cells %d (buffers %d, SLVT %.1f%%), area %.1f um2" [dict get $counts cells] \
        [dict get $counts buffers] [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] $area]
    foreach line $extra {
        puts $summary $line
    }
    close $summary
    puts [exec cat $path]
}
