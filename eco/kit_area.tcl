# ==============================================================================
# kit_area.tcl  Area of the banned cells' swaps in a routed level
# ==============================================================================

source $::env(KIT_DONT_USE)
read_db $::env(KIT_DATABASE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

# ------------------------------------------------------------------------------
# Areas by kind
# ------------------------------------------------------------------------------

# Fill and decap cells give way to any other cell, so they count as free.
set area [dict create cells 0.0 macros 0.0 fill 0.0]
set swaps {}
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [master_area $master]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        dict set area fill [expr {[dict get $area fill] + $size}]
        continue
    }
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {![dict exists $kit(replacement) $name]} continue
    dict lappend swaps $name [$inst getName]
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set out [open $::env(KIT_REPORT) w]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set die [$block getDieArea]
puts $out [format "level %s die %.3f x %.3f core %.1f um2" [$block getName] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]

set added 0.0
set total 0
dict for {name instances} $swaps {
    set target [dict get $kit(replacement) $name]
    set replacement [$db findMaster $target]
    if {$replacement eq "NULL" || $replacement eq ""} {
        error "replacement $target of $name has no LEF master"
    }
    set step [expr {[master_area $replacement] - [master_area [$db findMaster $name]]}]
    set holds [llength [lsearch -all -regexp $instances {(^|/)hold[0-9]+$}]]
    incr hold_buffers $holds
    incr total [llength $instances]
    set added [expr {$added + $step * [llength $instances]}]
    puts $out [format "swap %-26s %-26s count %6d hold %6d added %8.2f" $name $target \
        [llength $instances] $holds [expr {$step * [llength $instances]}]]
}

set cells [dict get $area cells]
set macros [dict get $area macros]
set fill [dict get $area fill]
puts $out [format "swaps %d hold_buffers %d added %.2f um2" $total $hold_buffers $added]
puts $out [format "cells %.2f macros %.2f fill %.2f free %.2f um2" $cells $macros $fill \
    [expr {$core_area - $cells - $macros}]]
puts $out [format "utilization before %.2f%% after %.2f%%" \
    [expr {100.0 * ($cells + $macros) / $core_area}] [expr {100.0 * ($cells + $macros + $added) / $core_area}]]
close $out
