# ==============================================================================
# scan_order.tcl  Scan chains reordered by clock leaf
# ==============================================================================

# Sourced by post_cts.tcl once the tree is built. The chains were stitched by
# location before the tree existed, so most hops join flops on different leaf
# nets, whose clocks differ by the skew and by the derates below the branch.
# Flops of one leaf net now follow each other, in the order in which the chain
# first meets the leaf, so only one hop per leaf crosses to another net. Each
# chain keeps its flops, its length and its first and last flop.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

# Buffers and inverters that repairs put on a scan net are followed, and a
# scan input or port counts only behind an even number of inverters.
proc repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return "" }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    if {$inputs != 1} { return "" }
    switch -glob [$master getName] {
        BUF*    { return buffer }
        INV*    { return inverter }
        default { return "" }
    }
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Scan inputs and ports reached from a net.
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $iterm $inverted]
            continue
        }
        set kind [repeater $inst]
        set next [repeater_output $inst]
        if {$kind eq "" || $next eq "NULL"} continue
        lappend found {*}[scan_loads $next [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
    }
    return $found
}

proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set end "scan_out\[$index\]"
    set flops {}
    while {1} {
        set loads [scan_loads $net]
        foreach load $loads {
            lassign $load kind target inverted
            if {$inverted && ($kind eq "flop" || $target eq $end)} {
                error "chain $index: a scan input or $end is reached through an odd number of inverters"
            }
        }
        if {[lsearch -exact $loads [list port $end 0]] >= 0} { return $flops }
        set inputs [lmap load $loads { if {[lindex $load 0] ne "flop"} continue; lindex $load 1 }]
        if {[llength $inputs] != 1} {
            error "chain $index: [llength $inputs] scan inputs after [llength $flops] flops on [$net getName]"
        }
        set inst [[lindex $inputs 0] getInst]
        lappend flops $inst
        if {[llength $flops] > 100000} { error "chain $index does not end" }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { error "chain $index stops at [$inst getName]" }
    }
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc hop_length {from to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc chain_figures {flops} {
    set crossings 0
    set length 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[leaf_of $from] ne [leaf_of $to]} { incr crossings }
        set length [expr {$length + [hop_length $from $to]}]
    }
    list $crossings $length
}

# ------------------------------------------------------------------------------
# Reorder
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
foreach {clock first last} $scan(domains) {
    for {set index $first} {$index <= $last} {incr index} {
        set flops [trace_chain $index]
        lassign [chain_figures $flops] old_crossings old_length

        set groups [dict create]
        foreach inst [lrange $flops 1 end-1] {
            dict lappend groups [leaf_of $inst] $inst
        }
        set ordered [list [lindex $flops 0]]
        dict for {leaf members} $groups {
            lappend ordered {*}$members
        }
        lappend ordered [lindex $flops end]
        if {[llength $ordered] != [llength $flops]} {
            error "chain $index: [llength $ordered] flops after reordering, [llength $flops] before"
        }

        foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
            set net [[$from findITerm QN] getNet]
            set scan_in [$to findITerm SI]
            if {[$scan_in getNet] eq $net} continue
            $scan_in disconnect
            $scan_in connect $net
        }

        if {[trace_chain $index] ne $ordered} {
            error "chain $index does not trace in its new order"
        }
        lassign [chain_figures $ordered] new_crossings new_length
        puts [format "Chain %d: %d flops, %d leaves, hops across leaves %d to %d, scan wire %.0f to %.0f um" \
            $index [llength $ordered] [dict size $groups] $old_crossings $new_crossings \
            [expr {$old_length / double($dbu)}] [expr {$new_length / double($dbu)}]]
    }
}
