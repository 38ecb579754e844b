# ==============================================================================
# top_regions.tcl  Spine units placed by region
# ==============================================================================

# The ingress, response FIFOs and register block are drawn into the west end,
# which spans column 0 and takes its merge stages too. The put arbiter and
# port registers go to the east end, and the merge registers of columns 1 to
# 3, with the logic just ahead of them, into the middle of their column. A
# region is closed to the cells of others during global placement, so the
# regions leave the rest of columns 1 to 3 free. A west end of 60 um packed
# its logic so densely that the first global route overflowed, and one that
# reached into column 1 lost 80 ps of setup slack.
proc spine_region {name llx urx} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($::spine(lly) * $dbu)}] \
        [expr {round($urx * $dbu)}] [expr {round($::spine(ury) * $dbu)}]
    $region setRegionType INCLUSIVE
    return [odb::dbGroup_create $region $name]
}

set west_end [expr {$column_x(0) + $slice_width + $floorplan(channel) / 2.0}]
set group(west) [spine_region spine_west $core_llx $west_end]
set group(0) $group(west)
set group(east) [spine_region spine_east [expr {$core_urx - $regions(east_width)}] $core_urx]
for {set column 1} {$column < $floorplan(columns)} {incr column} {
    set middle [expr {$column_x($column) + $slice_width / 2.0}]
    set half [expr {$regions(column_share) * $slice_width / 2.0}]
    set group($column) [spine_region spine_column$column [expr {$middle - $half}] [expr {$middle + $half}]]
}

set member {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set target {}
    foreach side {west east} {
        foreach pattern $regions($side) {
            if {[regexp $pattern $name]} {
                set target $side
            }
        }
    }
    foreach pattern $regions(column) {
        if {[regexp $pattern $name -> column]} {
            set target $column
        }
    }
    if {$target ne ""} {
        dict set member $inst $target
    }
}

# The logic cone ahead of a column register, up to the depth set, joins its
# group unless another column holds it. This overrides the module patterns of
# the ends, which would otherwise pull the response merge logic of every
# column to the west end and send its paths across the spine and back.
proc cone_of {inst depth} {
    set cells {}
    if {$depth <= 0} { return $cells }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            lappend cells $cell {*}[cone_of $cell [expr {$depth - 1}]]
        }
    }
    return $cells
}
dict for {inst target} $member {
    if {![string is integer $target]} continue
    foreach cell [cone_of $inst $regions(cone_depth)] {
        if {![dict exists $member $cell] || ![string is integer [dict get $member $cell]]} {
            dict set member $cell $target
        }
    }
}

set counts {}
dict for {inst target} $member {
    $group($target) addInst $inst
    dict incr counts [$group($target) getName]
}
dict for {target count} $counts {
    puts "Region $target: $count cells"
}

# Margins and channels beside the slices stay free of logic, which would
# otherwise spread there from the crowded ends of the spine. The blockages
# are soft, so repair can still put buffers on long wires through them.
set edges [list $core_llx]
foreach column [lsort -integer [array names column_x]] {
    lappend edges $column_x($column) [expr {$column_x($column) + $slice_width}]
}
lappend edges $core_urx
foreach {left right} $edges {
    if {$right - $left < 0.5} continue
    create_blockage -soft -region [list $left $core_lly $right $spine(lly)]
    create_blockage -soft -region [list $left $spine(ury) $right $core_ury]
}
create_blockage -soft -region [list $core_llx $core_lly $core_urx $south_y]
create_blockage -soft -region [list $core_llx [expr {$north_y + $slice_height}] $core_urx $core_ury]
