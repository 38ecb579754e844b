# ==============================================================================
# top_macros.tcl  Slices in two rows of four about the spine
# ==============================================================================

# Slice 2k stands in the north row of column k, upright, and slice 2k+1 in
# the south row, mirrored about the x axis, so that the pin edges of both
# face the spine.
set slice_width  $block_width
set slice_height $block_height
set south_y $margin_y
set north_y [expr {$margin_y + $slice_height + $spine_y}]
set spine(lly) [expr {$south_y + $slice_height}]
set spine(ury) $north_y

puts "Slice placement"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(block_master)} continue
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
        error "slice [$inst getName] has no index"
    }
    set column [expr {$index / 2}]
    set x [expr {$margin_x + $column * ($slice_width + $channel_x)}]
    if {$index % 2} {
        set y $south_y
        set orientation $macro(south)
    } else {
        set y $north_y
        set orientation $macro(north)
    }
    set column_x($column) $x
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "  %-10s column %d %-3s %9.3f %9.3f" [$inst getName] $column $orientation $x $y]
}
puts [format "Spine from %.3f to %.3f um, %.3f um high" $spine(lly) $spine(ury) [expr {$spine(ury) - $spine(lly)}]]
