# ==============================================================================
# top_report.tcl  Longest spine hops of the top
# ==============================================================================

proc end_location {name} {
    set block [ord::get_db_block]
    regsub {/[^/]*$} $name {} inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { return {} }
        set box [$bterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Worst path into and out of each slice
set hops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(block_master)} continue
    set name [$inst getName]
    foreach direction {to from} {
        sta::with_output_to_variable text {
            report_checks -path_delay max -scenes SS -$direction [get_cells $name] -group_path_count 1 -digits 1
        }
        foreach path [paths_of_report $text] {
            lappend hops [list {*}$path $direction]
        }
    }
}
foreach hop [lsort -real -index 0 $hops] {
    lassign $hop slack start end direction
    set a [end_location $start]
    set b [end_location $end]
    set distance 0
    if {[llength $a] && [llength $b]} {
        set distance [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
    }
    puts $summary [format "hop %-45s %-45s %8.1f ps %7.1f um" $start $end $slack $distance]
}
report_checks -path_delay max -scenes SS -through [get_pins -of_objects [get_cells u_slice*]] \
    -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} -digits 1 \
    > $reports/${stage}_hops_SS.txt
