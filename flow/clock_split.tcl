# ==============================================================================
# clock_split.tcl  Clock sinks far from their leaf buffer on routed wires
# ==============================================================================

# The tree is built on estimated wires. Routed, a leaf net can run far from
# its buffer to a few of its sinks, whose clock slew then lies over the limit
# that sign-off judges at TT (60 ps). Such sinks, found at the slow corner,
# whose slew is at least the typical one, are moved to a copy of their leaf
# buffer placed among them and fed from the net that feeds that buffer, so
# that they keep the same number of stages from the root. The caller
# legalizes the copies and routes the nets returned again.

proc clock_sink_is_register {cell} {
    set master [get_property $cell ref_name]
    expr {![string match BUF* $master] && ![string match INV* $master]}
}

# Returns the nets whose pins changed. Sinks whose driver is not a buffer are
# reported and left as they are.
proc split_slow_clock_sinks {scene target_ps {relaxed_ps 1000}} {
    set block [ord::get_db_block]
    set_max_transition $target_ps -clock_path [all_clocks]
    set over [dict create]
    foreach mode {func shift} {
        set_mode $mode
        sta::with_output_to_variable text { report_check_types -max_slew -violators -scenes $scene }
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {$line eq "" || [regexp {^(max slew|Pin\s+Limit|-+)} $line]} continue
            if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
                error "unparsed line of the slew report: $line"
            }
            # Data pins over Liberty's own limit are the repairs' work.
            if {$limit != $target_ps} continue
            set pin [get_pins $name]
            if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
                error "clock pin $name is not found once"
            }
            set cell [get_cells -of_objects $pin]
            if {![clock_sink_is_register $cell]} continue
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} {
                error "clock pin $name has no single driver"
            }
            set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set sink_inst   [sta::sta_to_db_inst $cell]
            dict set over [$driver_inst getName] [$sink_inst getName] $slew
        }
    }
    set_mode func
    set_max_transition $relaxed_ps -clock_path [all_clocks]

    set touched {}
    set index 0
    dict for {driver_name sinks} $over {
        set driver [$block findInst $driver_name]
        set master [$driver getMaster]
        if {![string match BUF* [$master getName]]} {
            puts "Clock split: [dict size $sinks] sinks of $driver_name ([$master getName]) over $target_ps ps, not a buffer, left as they are"
            continue
        }
        set in_net  [[$driver findITerm A] getNet]
        set out_net [[$driver findITerm Y] getNet]

        # The copy stands at the middle of the sinks that it takes.
        set xs {}
        set ys {}
        set iterms {}
        dict for {sink_name slew} $sinks {
            set sink [$block findInst $sink_name]
            set box [$sink getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach iterm [$sink getITerms] {
                if {[$iterm getNet] eq $out_net && [$iterm isInputSignal]} {
                    lappend iterms $iterm
                }
            }
        }
        while {[$block findInst clkbuf_split_$index] ne "NULL"} {
            incr index
        }
        set copy [odb::dbInst_create $block $master clkbuf_split_$index]
        set net  [odb::dbNet_create $block clknet_split_$index]
        $net setSigType CLOCK
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $in_net
        [$copy findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        global_connect
        set unit [$block getDbUnitsPerMicron]
        puts [format "Clock split: %d sinks of %s (%s), up to %.1f ps at %s, to clkbuf_split_%d at %.1f %.1f um" \
            [llength $iterms] $driver_name [$master getName] [tcl::mathfunc::max {*}[dict values $sinks]] $scene \
            $index [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
        lappend touched $in_net $out_net $net
        incr index
    }
    return $touched
}

proc destroy_wires {nets} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
