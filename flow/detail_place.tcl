# ==============================================================================
# detail_place.tcl  Electrical repair and legal placement
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 5_stitch

estimate_parasitics -placement

# Case analysis holds scan_en in both modes, so no later repair times the
# buffer tree built here. Sign-off read one of its nets at 0.354 ns against
# 0.32 where this repair had it within the limit, so the tree is built to a
# tighter one.
if {[info exists place(max_slew)]} {
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $place(max_slew) [current_design]
    }
    set_mode func
}

# A hook may add options of its own router to the repair.
set repair_options [list -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)]
run_hook detail_place
repair_design {*}$repair_options

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage 6_detail
