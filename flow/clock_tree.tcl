# ==============================================================================
# clock_tree.tcl  Clock tree of core_clk and its leaves
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 7_place

set block [ord::get_db_block]
set db [ord::get_db]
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
run_hook wire_values

# The tree may take SLVT buffers that the repairs may not.
unset_dont_use [concat $cts(buffers) $cts(root_buffer)]
set cts_options [list -buf_list $cts(buffers) -root_buf $cts(root_buffer)]
if {[info exists cts(options)]} { lappend cts_options {*}$cts(options) }
run_hook clock_tree
clock_tree_synthesis {*}$cts_options
set_dont_use $cells(dont_use)

# ------------------------------------------------------------------------------
# SRAM clock buffers
# ------------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own at its clock pin, fed from the
# lowest tree net from which it leads the SRAM's launching registers by at
# least cts(sram_lead) at FF. The SRAM inputs ask 50 ps of hold at every
# corner, and their setup slack at SS pays for the lead, which is about three
# times as long there. Hung straight on a tree net, the 25 fF clock pin at the
# end of a long wire arrived 20 to 60 ps after its registers at FF, where the
# cells of the register tree are fast and the wire is not.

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

# Nets from a leaf up to the clock port
proc tree_path {net} {
    set path [list $net]
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        set upper NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upper [$iterm getNet] }
        }
        if {$upper eq "NULL"} break
        set net $upper
        lappend path $net
    }
    return $path
}

# Clock network delays of the worst hold path into each given pin at FF,
# launch and capture
proc hold_latencies {pins} {
    sta::with_output_to_variable text {
        report_checks -path_delay min -scenes FF -to $pins -group_path_count [llength $pins] \
            -endpoint_path_count 1 -digits 2
    }
    set launch {}
    set capture {}
    set side launch
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
            lappend $side $delay
            set side [expr {$side eq "launch" ? "capture" : "launch"}]
        }
    }
    if {![llength $launch] || [llength $launch] != [llength $capture]} {
        error "no hold paths at FF into [llength $pins] SRAM pins"
    }
    return [list $launch $capture]
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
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

set_propagated_clock [all_clocks]
set index 0
foreach entry $detached {
    set buffer_master [$db findMaster $cts(sram_buffer)]
    lassign $entry iterm old_name
    set sram [$iterm getInst]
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
        error "no ungated leaf for [$sram getName]"
    }

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    incr index
    $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] [expr {$pin_y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach mterm [$buffer_master getMTerms] {
        switch [$mterm getIoType] {
            INPUT  { if {[$mterm getSigType] ni {POWER GROUND}} { set buffer_in  [$buffer findITerm [$mterm getName]] } }
            OUTPUT { set buffer_out [$buffer findITerm [$mterm getName]] }
        }
    }
    $buffer_out connect $net
    $iterm connect $net

    set data_pins {}
    foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend data_pins $pin }
    }

    # Launch times stay put while the buffer moves up the tree.
    set choice {}
    set launch_median {}
    foreach candidate [tree_path $best] {
        $buffer_in connect $candidate
        estimate_parasitics -placement
        lassign [hold_latencies $data_pins] launch capture
        if {$launch_median eq ""} { set launch_median [median $launch] }
        set lead [expr {$launch_median - [median $capture]}]
        puts [format "  %-40s from %-30s leads by %6.1f ps at FF" [$sram getName] [$candidate getName] $lead]
        set choice [list $candidate $lead]
        $buffer_in disconnect
        if {$lead >= $cts(sram_lead)} break
    }
    lassign $choice candidate lead
    $buffer_in connect $candidate
    puts [format "%-40s clocked from %-30s %6.1f um away, %6.1f ps ahead at FF" [$sram getName] [$candidate getName] \
        [expr {$best_distance / double($dbu)}] $lead]
}
detailed_placement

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

set trunk_nets {}
set pending {}
foreach clock_port $pins(clock) {
    lappend pending [[$block findBTerm $clock_port] getNet]
}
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
        lappend trunk_nets [$net getName]
        lappend pending {*}$next
    }
}

if {[info exists cts(ndr)] && [llength $cts(ndr)]} {
    lassign $cts(ndr) rule width spacing
    create_ndr -name $rule -width $width -spacing $spacing
    foreach net $trunk_nets {
        assign_ndr -ndr $rule -net $net
    }
    puts "Rule $rule on [llength $trunk_nets] trunk nets"
}

# Trunk nets that feed clock gates count as register nets to the router,
# which then took them on M2 and M3 at twice their estimated delay. They keep
# to the clock layers.
run_hook clock_trunk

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
