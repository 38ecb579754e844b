# ==============================================================================
# top_trunk.tcl  Placed core_clk trunk, tree below its taps
# ==============================================================================

# Sourced by clock_tree.tcl in place of its own call of the tree builder.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $pins(clock)] getNet]

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ------------------------------------------------------------------------------
# Taps and the run
# ------------------------------------------------------------------------------

# One tap a column, on the spine midway between the clock pins of its two
# slices. The trunk runs along the margin below the south row, where M6 is
# almost empty, and rises over the south slice of each column on M7.
set columns {}
set pin_y {}
set lowest 1e18
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $floorplan(block_master)} continue
    lassign [centre_of [$iterm getBBox]] x y
    dict set columns [format %.3f $x] 1
    lappend pin_y $y
    set lowest [expr {min($lowest, [[$inst getBBox] yMin] / double($dbu))}]
}
if {[dict size $columns] == 0} {
    error "no $floorplan(block_master) clock pin on $pins(clock)"
}
set columns [lsort -real [dict keys $columns]]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0}]
set run_y [expr {([[$block getCoreArea] yMin] / double($dbu) + $lowest) / 2.0}]
puts [format "Trunk along y %.3f um, taps on y %.3f um at x %s um" $run_y $spine_y [join $columns {, }]]

# ------------------------------------------------------------------------------
# Buffers and wires
# ------------------------------------------------------------------------------

set trunk_cells {}

# A trunk cell must stand in the rows, so a point over a slice is an error.
proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x * $::dbu > [$box xMin] && $x * $::dbu < [$box xMax] && $y * $::dbu > [$box yMin] && $y * $::dbu < [$box yMax]} {
            error [format "trunk cell %s at (%.1f, %.1f) um lies over %s" $name $x $y [$inst getName]]
        }
    }
    place_inst -name $name -cell $::cts(trunk_cell) -location [list $x $y] -status PLACED
    set inst [$block findInst $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $name
    return $output
}

# A leg follows its points along x and y, with repeaters so that no wire
# between two trunk cells is longer than the step. It returns the net that
# arrives at the last point.
proc trunk_leg {name net points} {
    set length 0.0
    set pieces {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend pieces [list $x0 $y0 $x1 $y1 $length $piece]
        set length [expr {$length + $piece}]
    }
    set count [expr {int(ceil($length / $::cts(trunk_step) - 1e-9))}]
    for {set index 1} {$index < $count} {incr index} {
        set distance [expr {$length * $index / $count}]
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1 start size
            if {$distance > $start + $size} continue
            set share [expr {$size > 0 ? ($distance - $start) / $size : 0}]
            set x [expr {$x0 + $share * ($x1 - $x0)}]
            set y [expr {$y0 + $share * ($y1 - $y0)}]
            break
        }
        set net [trunk_buffer ${name}_$index $x $y $net]
    }
    return $net
}

# Each branch point takes one buffer per half, so that both halves see the
# same cells and wire down to their taps. The leg to a single column rises to
# its tap.
proc trunk_branch {name net x columns} {
    set half [expr {[llength $columns] / 2}]
    foreach side {west east} part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
        set middle [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
        set output [trunk_buffer ${name}_$side $x $::run_y $net]
        set points [list [list $x $::run_y] [list $middle $::run_y]]
        if {[llength $part] == 1} {
            lappend points [list $middle $::spine_y]
        }
        set arrived [trunk_leg ${name}_$side $output $points]
        if {[llength $part] == 1} {
            dict set ::taps [lindex $part 0] [trunk_buffer ${name}_${side}_tap $middle $::spine_y $arrived]
        } else {
            trunk_branch ${name}_$side $arrived $middle $part
        }
    }
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The root stands at the clock pin. Its leg runs to the middle of the
# columns, where the branches start.
lassign [centre_of [[$block findBTerm $pins(clock)] getBBox]] pin_x pin_y
set sinks [$clock_net getITerms]
set root [trunk_buffer trunk_root $pin_x $run_y $clock_net]
set middle [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
set arrived [trunk_leg trunk_run $root [list [list $pin_x $run_y] [list $middle $run_y]]]
set taps {}
if {[llength $columns] == 1} {
    set rise [trunk_leg trunk_rise $arrived [list [list $middle $run_y] [list $middle $spine_y]]]
    dict set taps $middle [trunk_buffer trunk_tap $middle $spine_y $rise]
} else {
    trunk_branch trunk $arrived $middle $columns
}

# ------------------------------------------------------------------------------
# Sinks on the taps
# ------------------------------------------------------------------------------

# Every sink of the clock port moves to the tap of the nearest column.
foreach iterm $sinks {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    set best {}
    set best_distance 1e18
    foreach column $columns {
        if {abs($x - $column) < $best_distance} {
            set best $column
            set best_distance [expr {abs($x - $column)}]
        }
    }
    $iterm disconnect
    $iterm connect [dict get $taps $best]
}
puts "Moved [llength $sinks] sinks of $pins(clock) onto [dict size $taps] taps through [llength $trunk_cells] trunk cells"
detailed_placement

# ------------------------------------------------------------------------------
# Tree below the taps
# ------------------------------------------------------------------------------

# The trunk's cells and nets are held, so that the tree builder starts its
# tree at the taps and balances all the taps, clock gates and slice pins as
# one tree. Without the hold it buffers every trunk net again.
set held [list [$clock_net getName]]
foreach name $trunk_cells {
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {$net ni [dict values $taps]} {
        lappend held [$net getName]
    }
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $held]
clock_tree_synthesis {*}$cts_options
