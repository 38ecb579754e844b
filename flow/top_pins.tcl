# ==============================================================================
# top_pins.tcl  Port pins by edge
# ==============================================================================

place_pin_row left  $pins(side_layer) $spine(lly) $spine(ury) $pins(west) $pins(group_gap)
place_pin_row right $pins(side_layer) $spine(lly) $spine(ury) $pins(east) $pins(group_gap)
place_pin_row bottom $pins(south_layer) {*}$pins(south_span) $pins(south) $pins(group_gap)
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
lassign $pins(scan_span) scan_from scan_to
set scan_to [expr {$die_width + $scan_to}]
set step [expr {($scan_to - $scan_from) / $pins(scan_chains)}]
for {set chain 0} {$chain < $pins(scan_chains)} {incr chain} {
    set from [expr {$scan_from + $chain * $step}]
    place_pin_row bottom $pins(south_layer) $from [expr {$from + $step}] \
        [list chain$chain [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] $pins(group_gap)
}

place_pin -pin_name $pins(clock) -layer $pins(south_layer) -location [list $pins(clock_offset) 0] \
    -force_to_die_boundary
