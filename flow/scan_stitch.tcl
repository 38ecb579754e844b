# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 4_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

proc net_of_output {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc connect_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# A unit is one scan flop, or one chain of a hardened block, with the pin
# where the chain enters it, the pin where it leaves and its length.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getName] in $scan(blocks)} {
        dict for {chain length} $block_lengths {
            set in  [$inst findITerm "scan_in\[$chain\]"]
            set out [$inst findITerm "scan_out\[$chain\]"]
            lappend units [list $scan(block_clock) {*}[iterm_centre $in] $length $in $out "$name/scan_in\[$chain\]"]
        }
        continue
    }
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} continue
    set plain_name [string map {\\ {}} $name]
    if {![dict exists $clock_of $plain_name]} {
        error "scan flop $name has no clock"
    }
    lappend units [list [dict get $clock_of $plain_name] {*}[centre $inst] 1 $scan_in [$inst findITerm QN] $plain_name]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Columns of equal count, up one and down the next, so that the wire from one
# unit to the next stays short.
proc serpentine {units columns} {
    set units [lsort -integer -index 1 $units]
    set per_column [expr {int(ceil([llength $units] / double($columns)))}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $units [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        if {$column % 2} {
            lappend ordered {*}[lsort -integer -decreasing -index 2 $part]
        } else {
            lappend ordered {*}[lsort -integer -index 2 $part]
        }
    }
    return $ordered
}

# Consecutive pieces of near equal length; a block's chain is never split.
proc cut_chains {units count} {
    set total 0
    foreach unit $units {
        incr total [lindex $unit 3]
    }
    set chains {}
    set current {}
    set length 0
    set done 0
    foreach unit $units {
        set left [expr {$count - [llength $chains]}]
        set target [expr {double($total - $done) / $left}]
        set size [lindex $unit 3]
        if {[llength $current] && $left > 1 && $length + $size / 2.0 > $target} {
            lappend chains $current
            incr done $length
            set current {}
            set length 0
        }
        lappend current $unit
        incr length $size
    }
    lappend chains $current
    return $chains
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set listing [open $reports/scan_chains.txt w]
foreach {clock first last} $scan(domains) {
    set domain {}
    foreach unit $units {
        if {[lindex $unit 0] eq $clock} {
            lappend domain $unit
        }
    }
    set count [expr {$last - $first + 1}]
    set chains [cut_chains [serpentine $domain [expr {$count * $scan(columns)}]] $count]
    if {[llength $chains] != $count} {
        error "$clock: [llength $chains] chains for $count ports"
    }

    set index $first
    foreach chain $chains {
        # No chain may end on the first stage of a synchronizer.
        if {[llength $chain] > 1 && [regexp $scan(sync_first) [lindex $chain end 6]]} {
            set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        }
        set net [port_net "scan_in\[$index\]"]
        set length 0
        foreach unit $chain {
            lassign $unit unit_clock x y size in out name
            connect_input $in $net
            set net [net_of_output $out]
            incr length $size
        }

        # The scan output was tied low until now.
        set bterm [$block findBTerm "scan_out\[$index\]"]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
        }
        $bterm connect $net
        puts $listing "chain $index length $length clock $clock first [lindex $chain 0 6] last [lindex $chain end 6]"
        incr index
    }
}
close $listing

# ------------------------------------------------------------------------------
# Ties left without loads
# ------------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            set used 1
        }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Removed $removed tie cells without loads"

run_hook scan_stitch
save_stage 5_stitch
write_verilog -remove_cells [list $cells(tap)] $results/5_stitch.v
