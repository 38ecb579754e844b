# ==============================================================================
# slice_pins.tcl  Spine edge pins of the slice
# ==============================================================================

set middle [expr {round(($core_llx + $core_urx) / 2.0 / 0.048) * 0.048}]
set clock_hole [list [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

place_pin_row $pins(edge) $pins(layer) $core_llx $core_urx $pins(groups) $pins(group_gap) $clock_hole
place_pin -pin_name $pins(clock) -layer $pins(layer) -location [list $middle 0] -force_to_die_boundary
