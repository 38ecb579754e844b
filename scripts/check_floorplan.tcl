# ==============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
set stage $::env(STAGE)
load_design $stage

# Stored bad case
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT $text"
}
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Aspect of the core, placed utilization with macros counted, top routing
# layer, highest supply layer and the largest chain over the mean.
set targets {
    wcb_slice {aspect {1.3 1.5} utilization {50 72} signal_top M6 supply_top M6 chains 4  balance 1.15}
    wcb_top   {aspect {2.1 2.3} utilization {0 72}  signal_top M7 supply_top M9 chains 16 balance 1.40}
}
set target [dict get $targets $design]
set tech [ord::get_db_tech]
proc level {layer} {
    [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
lassign [dict get $target aspect] low high
if {$aspect < $low || $aspect > $high} {
    fault [format "core aspect %.2f outside %s to %s" $aspect $low $high]
}

set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
lassign [dict get $target utilization] low high
if {$utilization < $low || $utilization > $high} {
    fault [format "utilization %.1f%% outside %s to %s" $utilization $low $high]
}
puts [format "Core aspect %.2f, utilization %.1f%%" $aspect $utilization]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No standard cell may stand within the halo of a macro, less a tenth of a
# micron for rounding. A stage before legalization is legalized here, in
# memory only, since global placement leaves cells overlapping a little.
if {$stage in {2_pdn 3_scan 4_global 5_stitch}} {
    detailed_placement
}
set halo [expr {round(($macro(halo) - 0.1) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro_inst $macros {
        set keep [$macro_inst getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fault "[$inst getName] lies in the keep-out of [$macro_inst getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fault "[expr {$intruders - 5}] more cells in keep-outs"
}

# ------------------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------------------

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $master {
        fakeram7_64x256 {
            # Data banks on the west and east edges, pins facing the middle.
            if {$middle_x < $centre_x} {
                if {$orient ni {MY R180}} { fault "$name on the west edge has its pins outward ($orient)" }
                if {abs([$box xMin] - [$core xMin]) > $dbu} { fault "$name is not on the west edge" }
            } else {
                if {$orient ni {R0 MX}} { fault "$name on the east edge has its pins outward ($orient)" }
                if {abs([$box xMax] - [$core xMax]) > $dbu} { fault "$name is not on the east edge" }
            }
        }
        fakeram_256x128 {
            # Directory upright in the middle.
            if {$orient ni {R0 MX MY R180}} { fault "$name is not upright ($orient)" }
            if {abs($middle_x - $centre_x) > 10 * $dbu} { fault "$name is [um [expr {$middle_x - $centre_x}]] um off the middle" }
        }
        wcb_slice {
            # North row upright, south row mirrored, pin edges at the spine.
            if {$middle_y > $centre_y && $orient ne "R0"} { fault "$name in the north row is $orient" }
            if {$middle_y < $centre_y && $orient ne "MX"} { fault "$name in the south row is $orient" }
        }
        default {
            fault "$name is an unexpected macro $master"
        }
    }
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}

set sides {}
if {$design eq "wcb_slice"} {
    foreach {group patterns} $pins(groups) {
        foreach pattern $patterns { lappend sides $pattern $pins(edge) }
    }
    lappend sides $pins(clock) $pins(edge)
} else {
    foreach {edge key} {left west right east bottom south} {
        foreach {group patterns} $pins($key) {
            foreach pattern $patterns { lappend sides $pattern $edge }
        }
    }
    for {set chain 0} {$chain < $pins(scan_chains)} {incr chain} {
        lappend sides "scan_in\[$chain\]" bottom "scan_out\[$chain\]" bottom
    }
    lappend sides $pins(clock) bottom
}
set top_signal [level [dict get $target signal_top]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted {}
    foreach {pattern edge} $sides {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set wanted $edge }
    }
    set side [side_of $bterm]
    if {$wanted eq ""} {
        fault "port $name belongs to no pin group"
    } elseif {$side ne $wanted} {
        fault "port $name is on the $side edge, not the $wanted edge"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                fault "port $name has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# The clock pin in the middle of the slice's pin edge, or near the
# southwest corner of the top.
set clock_box [[$block findBTerm $pins(clock)] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
if {$design eq "wcb_slice"} {
    set die [$block getDieArea]
    if {abs($clock_x - ([$die xMin] + [$die xMax]) / 2) > 2 * $dbu} {
        fault "core_clk is [um [expr {$clock_x - ([$die xMin] + [$die xMax]) / 2}]] um off the middle of its edge"
    }
} elseif {$clock_x > 30 * $dbu} {
    fault "core_clk is [um $clock_x] um from the southwest corner"
}

# ------------------------------------------------------------------------------
# Spine units
# ------------------------------------------------------------------------------

# Nine of ten registers of each spine unit stand over their part of the
# spine: the west end over column 0, the east end over column 3 and each
# merge stage over its column.
if {$design eq "wcb_top"} {
    set columns {}
    foreach inst $macros {
        lappend columns [[$inst getBBox] xMin]
    }
    set columns [lsort -integer -unique $columns]
    set width [[[lindex $macros 0] getMaster] getWidth]
    set reach [expr {round($floorplan(channel) / 2.0 * $dbu)}]
    proc column_span {index} {
        upvar columns columns width width reach reach
        set left [lindex $columns $index]
        list [expr {$left - $reach}] [expr {$left + $width + $reach}]
    }
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        set span {}
        foreach pattern $regions(west) {
            if {[regexp $pattern $name]} { set span [list west [column_span 0]] }
        }
        foreach pattern $regions(east) {
            if {[regexp $pattern $name]} { set span [list east [column_span end]] }
        }
        foreach pattern $regions(column) {
            if {[regexp $pattern $name -> column]} { set span [list column$column [column_span $column]] }
        }
        if {![llength $span]} continue
        lassign $span unit range
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        dict lappend placed $unit [expr {$x >= [lindex $range 0] && $x <= [lindex $range 1]}]
    }
    dict for {unit flags} $placed {
        set inside [tcl::mathop::+ {*}$flags]
        set share [expr {100.0 * $inside / [llength $flags]}]
        puts [format "Spine %-8s %5d registers, %5.1f%% in place" $unit [llength $flags] $share]
        if {$share < 90} {
            fault [format "only %.1f%% of the %s registers stand over their part of the spine" $share $unit]
        }
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

regexp {^(\S+)-(\S+)$} $route(signal_layers) -> low_layer high_layer
if {[level $high_layer] > $top_signal} {
    fault "signal routing reaches $high_layer, above [dict get $target signal_top]"
}
if {[$block getMaxRoutingLayer] > $top_signal} {
    fault "the database allows routing up to level [$block getMaxRoutingLayer]"
}
set supply_top [level [dict get $target supply_top]]
set highest 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                set highest [$layer getRoutingLevel]
            }
        }
    }
}
if {$highest != $supply_top} {
    fault "the grid tops out at level $highest, not at [dict get $target supply_top]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set_mode func
set clock_of {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set clock_of [string map {\\ {}} [get_full_name $cell]] [get_name $clock]
    }
}
set block_lengths {}
if {[llength $scan(blocks)]} {
    set listing [open $::env(SLICE_CHAINS)]
    while {[gets $listing line] >= 0} {
        if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
            dict set block_lengths $chain $length
        }
    }
    close $listing
}

# The next scan input on a net, through buffers and inverters that repair
# may have put on it.
proc next_scan_inputs {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
            lappend found $iterm
        } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[next_scan_inputs [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc reaches_port {net name depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
    }
    if {$depth >= 8} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set seen {}
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {!$ended} {
        if {[reaches_port $net "scan_out\[$chain\]" 0]} {
            set ended 1
            break
        }
        set inputs [next_scan_inputs $net 0]
        if {[llength $inputs] != 1} {
            fault "chain $chain breaks after $length flops at [$net getName]: [llength $inputs] scan inputs"
            break
        }
        set iterm [lindex $inputs 0]
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock]} {
            regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> index
            set key "$name/$index"
            incr length [dict get $block_lengths $index]
            dict set clocks $scan(block_clock) 1
            set out [$inst findITerm "scan_out\[$index\]"]
        } else {
            set key $name
            incr length
            if {[dict exists $clock_of $name]} { dict set clocks [dict get $clock_of $name] 1 }
            set out [$inst findITerm QN]
        }
        if {[dict exists $seen $key]} {
            fault "chain $chain passes $key a second time"
            break
        }
        dict set seen $key $chain
        set last $name
        if {[$out getNet] eq "NULL"} {
            fault "chain $chain stops at $key"
            break
        }
        set net [$out getNet]
    }
    if {[dict size $clocks] > 1} {
        fault "chain $chain crosses clocks [dict keys $clocks]"
    }
    if {[regexp $scan(sync_first) $last]} {
        fault "chain $chain ends on the first stage of a synchronizer ($last)"
    }
    lappend lengths $length
    puts "Chain $chain: $length flops, clock [dict keys $clocks]"
}

set unchained 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    if {![dict exists $seen [string map {\\ {}} [$inst getName]]]} { incr unchained }
}
if {$unchained} {
    fault "$unchained scan flops are on no chain"
}

# Chain 15 of the top holds the few reg_clk flops and is left out of the
# balance.
set balanced [expr {$design eq "wcb_top" ? [lrange $lengths 0 end-1] : $lengths}]
if {[llength $balanced]} {
    set mean [expr {[tcl::mathop::+ {*}$balanced] / double([llength $balanced])}]
    set longest [tcl::mathfunc::max {*}$balanced]
    if {$mean > 0 && $longest / $mean > [dict get $target balance]} {
        fault [format "longest chain %d flops is %.2f times the mean" $longest [expr {$longest / $mean}]]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $faults]} {
    puts "CHECK FAIL: [llength $faults] faults"
    exit 1
}
puts "CHECK PASS"
