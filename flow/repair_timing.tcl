# ==============================================================================
# repair_timing.tcl  Setup repair on the placement
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 6_detail

estimate_parasitics -placement
run_hook repair_timing

# Hold waits for the clock tree, where the skew that it repairs is known.
repair_timing -setup -setup_margin $place(setup_margin)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
save_stage 7_place
