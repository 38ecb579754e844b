# ==============================================================================
# eco_steps.tcl  Swaps, legalization and counts of a kit ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------------------

# The kit script lists each banned cell with the allowed cell of the same
# function and pins that takes its place.
proc read_replacements {folder} {
    set list [file join $folder dont_use.tcl]
    if {![file exists $list]} {
        error "no list of banned cells at $list"
    }
    source $list
    if {![info exists kit(replacement)] || [llength $kit(replacement)] < 2} {
        error "$list gives no replacements"
    }
    return $kit(replacement)
}

proc count_banned {replacements} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $replacements $master]} {
            dict incr counts $master
        }
    }
    return $counts
}

# Every banned instance takes its replacement on its own place and wires.
# The flow marks its port buffers dont_touch, which also refuses a new
# master, so the mark is lifted for the swap alone and set again.
proc swap_banned {replacements} {
    set swapped [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $replacements $master]} continue
        set target [dict get $replacements $master]
        set kept [$inst isDoNotTouch]
        if {$kept} {
            $inst setDoNotTouch 0
        }
        if {![replace_cell [$inst getName] $target]} {
            error "[$inst getName] could not take $target"
        }
        if {$kept} {
            $inst setDoNotTouch 1
        }
        dict set swapped [$inst getName] "$master $target"
    }
    return $swapped
}

# ------------------------------------------------------------------------------
# Layout state
# ------------------------------------------------------------------------------

# Master, origin and orientation of every instance
proc cell_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Length and segment count of every signal net's wire, which tell a rerouted
# net from a kept one
proc wire_state {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] {}
        } else {
            dict set wires [$net getName] [list [$wire getLength] [$wire count]]
        }
    }
    return $wires
}

# Place of every macro and hardened block, which the ECO must keep
proc block_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return $places
}

proc is_fill {master} {
    expr {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER}}
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Cells that the ECO did not change are locked while cells are placed, so
# only swapped and new cells move.
proc lock_unchanged {start} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $name]} continue
        if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net on a cell that changed master or place go, so that the
# router joins their pins where they now are.
proc clear_touched_wires {start} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $start $name] && [dict get $start $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    set cleared 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Cells added, removed, resized and moved against the start, fill apart, and
# nets whose wire changed
proc write_eco_figures {path start_cells start_wires before swapped extra} {
    set now [cell_state]
    set figures [dict create added 0 removed 0 resized 0 moved 0 moved_unchanged 0 fill_removed 0 fill_added 0]
    set moved_names {}
    dict for {name state} $now {
        lassign $state master x y orient
        if {![dict exists $start_cells $name]} {
            dict incr figures [expr {[is_fill $master] ? "fill_added" : "added"}]
            continue
        }
        lassign [dict get $start_cells $name] old_master old_x old_y old_orient
        if {$master ne $old_master && ![dict exists $swapped $name]} {
            dict incr figures resized
        }
        if {$x == $old_x && $y == $old_y && $orient eq $old_orient} continue
        if {$master eq $old_master} {
            dict incr figures moved_unchanged
        } else {
            dict incr figures moved
            lappend moved_names $name
        }
    }
    dict for {name state} $start_cells {
        if {[dict exists $now $name]} continue
        dict incr figures [expr {[is_fill [lindex $state 0]] ? "fill_removed" : "removed"}]
    }

    set rerouted 0
    set new_nets 0
    dict for {name wire} [wire_state] {
        if {![dict exists $start_wires $name]} {
            incr new_nets
        } elseif {[dict get $start_wires $name] ne $wire} {
            incr rerouted
        }
    }

    set out [open $path w]
    puts $out [format "%-28s %8s" "banned before" [tcl::mathop::+ 0 {*}[dict values $before]]]
    dict for {master count} $before {
        puts $out [format "  %-26s %8d" $master $count]
    }
    puts $out [format "%-28s %8d" "swapped" [dict size $swapped]]
    foreach key {added removed resized moved moved_unchanged fill_removed fill_added} {
        puts $out [format "%-28s %8d" "cells $key" [dict get $figures $key]]
    }
    puts $out [format "%-28s %8d" "nets rerouted" $rerouted]
    puts $out [format "%-28s %8d" "nets new" $new_nets]
    foreach line $extra {
        puts $out $line
    }
    close $out
    puts [exec cat $path]

    # The sign-off configuration excepts from its frozen placement exactly the
    # cells that changed master and moved, so any other moved cell fails it.
    set reason "every banned cell took an allowed cell one or more sites wider,\
        and legalization moved the swapped or resized cells that found no free site\
        beside them, while all unchanged cells stayed locked"
    set listing [open [file dirname $path]/frozen_except.toml w]
    puts $listing "# Written by eco/eco_steps.tcl: start cells that changed master and moved\n"
    puts $listing {[frozen]}
    puts $listing "reason = \"$reason\""
    puts $listing "except = \["
    foreach name [lsort $moved_names] {
        puts $listing "    \"[string map {\\ \\\\ \" \\\"} $name]\","
    }
    puts $listing "\]"
    close $listing
}
