# ==============================================================================
# bump_sources.tcl  Supply bumps of the top as sign-off feed points
# ==============================================================================

# Bumps of each rail stand on a square grid of bump(pitch) um, the VSS grid
# shifted by half a pitch in both axes from the VDD grid. A bump feeds the M9
# straps of its net that its pad covers, at three points along each strap.
# Where the pad covers none, it moves to the nearest strap of its net, as the
# bump map would be drawn over the mesh.
source $::env(FLOW_DIR)/setup.tcl
read_db $results/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set layer $bump(layer)
set half_pad [expr {$bump(pad) / 2.0}]

proc strap_centres {net_name layer} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return [lsort -real -unique -index 0 $centres]
}

set output [open $reports/bump_sources.toml w]
puts $output "# bumps: pitch $bump(pitch) um per rail, pad $bump(pad) um, layer $layer"
foreach {net offset} [list VDD 0.0 VSS [expr {$bump(pitch) / 2.0}]] {
    set straps [strap_centres $net $layer]
    if {![llength $straps]} {
        error "$net has no straps on $layer"
    }
    set points {}
    set bumps 0
    for {set y [expr {$bump(pitch) / 2.0 + $offset}]} {$y < $height} {set y [expr {$y + $bump(pitch)}]} {
        for {set x [expr {$bump(pitch) / 2.0 + $offset}]} {$x < $width} {set x [expr {$x + $bump(pitch)}]} {
            set covered {}
            set nearest {}
            foreach strap $straps {
                lassign $strap centre low high
                if {$y - $half_pad < $low || $y + $half_pad > $high} continue
                if {abs($centre - $x) <= $half_pad} {
                    lappend covered $centre
                }
                if {![llength $nearest] || abs($centre - $x) < abs($nearest - $x)} {
                    set nearest $centre
                }
            }
            if {![llength $covered]} {
                if {![llength $nearest]} continue
                set covered [list $nearest]
            }
            incr bumps
            foreach centre $covered {
                foreach step {-1 0 1} {
                    lappend points [format {["%s", %.3f, %.3f]} $layer $centre [expr {$y + $step * $half_pad * 0.75}]]
                }
            }
        }
    }
    puts $output "# $net: $bumps bumps, [llength $points] points"
    puts $output "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $output
puts [exec head -3 $reports/bump_sources.toml]
