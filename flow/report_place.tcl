# ==============================================================================
# report_place.tcl  Timing and placement figures of a stage
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
set stage $::env(STAGE)
load_design $stage {SS FF TT}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/${stage}_summary.txt w]

# ------------------------------------------------------------------------------
# Slack by scene
# ------------------------------------------------------------------------------

proc module_of {name} {
    if {[regexp {^\\?([^./ ]+)[./]} $name -> first]} {
        return $first
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        return $name
    }
    return (ports)
}

# Startpoint, endpoint and slack of each path in a report of report_checks.
proc paths_of_report {text} {
    set paths {}
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            lappend paths [list $slack $start $end]
        }
    }
    return $paths
}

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

# ------------------------------------------------------------------------------
# Worst paths at SS
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 1 > $reports/${stage}_setup_SS.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $reports/${stage}_hold_FF.txt

sta::with_output_to_variable text {
    report_checks -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 1 -digits 1
}
set by_module {}
foreach path [paths_of_report $text] {
    lassign $path slack start end
    set key "[module_of $start] -> [module_of $end]"
    if {![dict exists $by_module $key] || $slack < [dict get $by_module $key]} {
        dict set by_module $key $slack
    }
}
foreach {key slack} [lsort -stride 2 -index 1 -real $by_module] {
    puts $summary [format "worst %-40s %8.1f ps" $key $slack]
}

# ------------------------------------------------------------------------------
# Paths named by the plan
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/$report(script)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts {cells 0 slvt 0 flops 0 scan 0 macros 0 taps 0}
set areas {cells 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match *_SL [$master getName]]} { dict incr counts slvt }
    if {[$master isSequential]} { dict incr counts flops }
    if {[$inst findITerm SI] ne "NULL"} { dict incr counts scan }
}
puts $summary [format "cells %d (flops %d, scan flops %d, SLVT %d = %.1f%%), macros %d, taps %d" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts scan] [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] \
    [dict get $counts macros] [dict get $counts taps]]
puts $summary [format "area cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    [dict get $areas cells] [dict get $areas macros] $core_area \
    [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
close $summary

report_design_area
puts [exec cat $reports/${stage}_summary.txt]
