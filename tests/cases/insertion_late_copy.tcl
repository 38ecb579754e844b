# ==============================================================================
# insertion_late_copy.tcl  One block copy clocked late
# ==============================================================================

# Every cell on the clock net just inside the last block copy gets a fixed
# delay of 200 ps, which moves all arrivals in that copy later by about
# 180 ps. The insertion check must then report a spread over its limit with
# that copy latest.
set late_copy [lindex [lsort -dictionary $copies] end]
set late_cells 0
foreach load [get_pins -of_objects [get_nets $late_copy/core_clk] -filter "direction == input"] {
    if {[get_property $load is_hierarchical]} continue
    foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
        set_assigned_delay -cell -from $load -to $output 200
        incr late_cells
    }
}
if {!$late_cells} {
    error "no cell found on the clock net of $late_copy"
}
puts "LATE COPY $late_copy ($late_cells clock cells delayed)"
