# ==============================================================================
# clock_tree.tcl  Clock tree of core_clk and its leaves
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 7_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

set detached {}
foreach inst [$block getInsts] {
    foreach {pattern pin} $cts(detach) {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "[$inst getName] has no clock on $pin"
        }
        lappend detached [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Detached [llength $detached] SRAM clock pins"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

set_wire_rc -clock -layer $cts(wire_layer)

# The tree may take SLVT buffers that the repairs may not.
unset_dont_use [concat $cts(buffers) $cts(root_buffer)]
set cts_options [list -buf_list $cts(buffers) -root_buf $cts(root_buffer)]
if {[info exists cts(options)]} { lappend cts_options {*}$cts(options) }
run_hook clock_tree
clock_tree_synthesis {*}$cts_options
set_dont_use $cells(dont_use)

# ------------------------------------------------------------------------------
# SRAM clock pins one level above the nearest ungated leaf
# ------------------------------------------------------------------------------

# Each SRAM takes the net that feeds the leaf buffer of its nearest registers,
# so that its clock comes one buffer (about 40 ps) ahead of theirs. Its inputs
# ask 50 ps of hold, and their setup slack (over 120 ps at SS) pays for it.

# A leaf is ungated when the way up from its driver meets buffers and
# inverters only, up to the clock port.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match $::cts(gate) [$master getName]] || [$master isSequential]} { return 0 }
        set input {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { lappend input $iterm }
        }
        if {[llength $input] != 1 || [[lindex $input 0] getNet] eq "NULL"} { return 0 }
        set net [[lindex $input 0] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match $cts(gate) [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        if {[ungated $net]} {
            lassign [$inst getLocation] x y
            dict set leaves [$net getName] [list $net $x $y]
        }
    }
}

foreach entry $detached {
    lassign $entry iterm old_name
    lassign [[$iterm getInst] getLocation] sram_x sram_y
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance 1e18
    dict for {name leaf} $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no ungated leaf for [[$iterm getInst] getName]"
    }
    set driver [$best getFirstOutput]
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![llength [[$input getNet] getBTerms]]} {
            set best [$input getNet]
        }
    }
    $iterm connect $best
    puts [format "  %-40s on %-30s %6.1f um away" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Nets of the tree that drive no register directly form the trunk, and take
# the level's non-default rule where it has one.
proc is_buffer {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        switch [$mterm getIoType] {
            INPUT  { if {[$mterm getSigType] ni {POWER GROUND}} { incr inputs } }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}
}

if {[info exists cts(ndr)] && [llength $cts(ndr)]} {
    lassign $cts(ndr) rule width spacing
    create_ndr -name $rule -width $width -spacing $spacing
    set pending {}
    foreach clock_port $pins(clock) {
        lappend pending [[$block findBTerm $clock_port] getNet]
    }
    set trunk 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set next {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[is_buffer $master]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            } elseif {![$master isBlock] && ![string match $cts(gate) [$master getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            assign_ndr -ndr $rule -net [$net getName]
            incr trunk
            lappend pending {*}$next
        }
    }
    puts "Rule $rule on $trunk trunk nets"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/8_cts_tree.txt
report_clock_latency -digits 1 > $reports/8_cts_latency.txt
report_clock_skew -digits 1 > $reports/8_cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/8_cts_skew.txt
puts [exec cat $reports/8_cts_latency.txt $reports/8_cts_skew.txt]
save_stage 8_cts
