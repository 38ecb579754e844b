# ==============================================================================
# top_cuts.tcl  Nets across the spine cuts on the global routes
# ==============================================================================

# Signal nets whose global route crosses the middle of each channel between
# two columns inside the spine, against the plan's estimate of about 1,630
# at the cut between columns 0 and 1 and the horizontal M4 and M6 tracks
# that the spine offers there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
set spine_lly 1e12
set spine_ury 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(block_master)} continue
    set box [$inst getBBox]
    lappend slices [$box xMin]
    if {[$inst getOrient] eq "MX"} {
        set spine_lly [expr {min($spine_lly, [$box yMax])}]
    } else {
        set spine_ury [expr {max($spine_ury, [$box yMin])}]
    }
}
set edges [lsort -integer -unique $slices]
set tracks 0
foreach layer {M4 M6} {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    incr tracks [expr {($spine_ury - $spine_lly) / $pitch}]
}
set listing [open $reports/10_groute_cuts.txt w]
for {set cut 1} {$cut < [llength $edges]} {incr cut} {
    set x [expr {[lindex $edges $cut] - round($floorplan(channel) / 2.0 * $dbu)}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $spine_lly && [$box yMin] < $spine_ury
                && [[$guide getLayer] getDirection] eq "HORIZONTAL"} {
                incr crossing
                break
            }
        }
    }
    puts $listing [format "cut %d at x %.1f um: %d nets over %d tracks of M4 and M6 (%.0f%%)" \
        $cut [expr {$x / double($dbu)}] $crossing $tracks [expr {100.0 * $crossing / $tracks}]]
}
close $listing
puts [exec cat $reports/10_groute_cuts.txt]
