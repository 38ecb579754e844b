# ==============================================================================
# vt_swap.tcl  SLVT swap of hold buffers on tight port paths
# ==============================================================================

# An input port path that still misses setup at SS after routing can carry
# more hold buffers than the fast corner needs, and the repairs after
# routing do not take them out. Each swap trades a hold buffer for its SLVT
# twin, which has the same footprint and pins, so no wire changes. A swap is
# kept only while the end's hold at FF stays above the margin.

proc end_slack {pin side scene} {
    sta::with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -to $pin -format slack_only -digits 2
    }
    set values [regexp -all -inline {\-?[0-9]+\.[0-9]+} $text]
    if {![llength $values]} {
        error "no $side path to $pin in $scene"
    }
    return [tcl::mathfunc::min {*}$values]
}

proc path_hold_buffers {pin} {
    sta::with_output_to_variable text {
        report_checks -path_delay max -scenes SS -to $pin -digits 1
    }
    return [regexp -all -inline -line {(hold\d+)/Y \((\w+_ASAP7_75t_L)\)} $text]
}

sta::with_output_to_variable text {
    report_checks -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $vt_swap(setup_margin) -format end
}
set ends {}
foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
        lappend ends $pin
    }
}

set swaps 0
foreach pin $ends {
    foreach {match inst master} [path_hold_buffers $pin] {
        if {[end_slack $pin max SS] >= $vt_swap(setup_margin)} break
        set twin [regsub {_L$} $master {_SL}]
        replace_cell $inst $twin
        if {[end_slack $pin min FF] < $vt_swap(hold_margin)} {
            replace_cell $inst $master
            break
        }
        incr swaps
        puts [format "Swapped %-12s to %-20s setup %6.1f ps at SS, hold %6.1f ps at FF, %s" $inst $twin \
            [end_slack $pin max SS] [end_slack $pin min FF] $pin]
    }
}
puts "Vt swaps on [llength $ends] tight ends: $swaps"
