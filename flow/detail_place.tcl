# ==============================================================================
# detail_place.tcl  Electrical repair and legal placement
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 5_stitch

estimate_parasitics -placement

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
