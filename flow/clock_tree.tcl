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
if {[info exists cts(trunk_script)]} {
    source $::env(FLOW_DIR)/$cts(trunk_script)
} else {
    clock_tree_synthesis {*}$cts_options
}
set_dont_use $cells(dont_use)

# ------------------------------------------------------------------------------
# SRAM clock buffers
# ------------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own at its clock pin, hung on a tree
# net above the nearest ungated leaf. The SRAM inputs ask 50 ps of hold at
# every corner, so the buffer moves up the tree until the SRAM leads its
# launching registers by cts(sram_lead) at FF. Hung straight on a tree net,
# the 25 fF clock pin at the end of a long wire arrived up to 30 ps after its
# registers at FF. The wire slows down less than the cells from FF to SS, so
# the lead is 55 to 80 ps longer at SS, where the SRAM clock is the earliest
# sink of the block and sets the skew over both levels. Delay cells ahead of
# the buffer take the lead at SS down to cts(sram_lead_max).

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

# Clock network delays of the worst path of one kind into each given pin in
# one scene, launch and capture
proc path_latencies {pins kind scene} {
    sta::with_output_to_variable text {
        report_checks -path_delay $kind -scenes $scene -to $pins -group_path_count [llength $pins] \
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
        error "no $kind paths at $scene into [llength $pins] SRAM pins"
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

# Lead of an SRAM over the median of its launching registers, at FF on hold
# paths and at SS on setup paths, as the skew is read
proc sram_leads {pins} {
    global launch_median
    estimate_parasitics -placement
    set leads {}
    foreach scene {FF SS} kind {min max} {
        lassign [path_latencies $pins $kind $scene] launch capture
        if {![dict exists $launch_median $scene]} { dict set launch_median $scene [median $launch] }
        lappend leads [expr {[dict get $launch_median $scene] - [median $capture]}]
    }
    return $leads
}

set index 0
foreach entry $detached {
    set buffer_master [$db findMaster $cts(sram_buffer)]
    set delay_master [$db findMaster $cts(sram_delay)]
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
    set number $index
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
    set launch_median {}
    set choice {}
    foreach candidate [tree_path $best] {
        $buffer_in connect $candidate
        lassign [sram_leads $data_pins] lead lead_slow
        puts [format "  %-40s from %-30s leads by %6.1f ps at FF, %6.1f ps at SS" [$sram getName] \
            [$candidate getName] $lead $lead_slow]
        $buffer_in disconnect
        set choice [list $candidate $lead $lead_slow]
        if {$lead >= $cts(sram_lead)} break
    }
    lassign $choice candidate lead lead_slow
    $buffer_in connect $candidate

    # Delay cells ahead of the buffer take the lead at SS down to its bound.
    set delays 0
    while {$lead_slow > $cts(sram_lead_max) && $delays < $cts(sram_delays)} {
        set delay [odb::dbInst_create $block $delay_master clkdly_sram_${number}_$delays]
        set delay_net [odb::dbNet_create $block clknet_sram_${number}_$delays]
        $delay_net setSigType CLOCK
        $delay setLocation [expr {$pin_x - [$delay_master getWidth] / 2}] [expr {$pin_y - [$delay_master getHeight] / 2}]
        $delay setPlacementStatus PLACED
        set feed [$buffer_in getNet]
        $buffer_in disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delay_net
        $buffer_in connect $delay_net
        incr delays
        lassign [sram_leads $data_pins] lead lead_slow
        puts [format "  %-40s with %d delay cells leads by %6.1f ps at FF, %6.1f ps at SS" [$sram getName] \
            $delays $lead $lead_slow]
    }
    puts [format "%-40s clocked from %-30s %6.1f um away, %d delay cells, %6.1f ps ahead at FF, %6.1f at SS" \
        [$sram getName] [$candidate getName] [expr {$best_distance / double($dbu)}] $delays $lead $lead_slow]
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
