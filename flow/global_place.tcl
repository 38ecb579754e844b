# ==============================================================================
# global_place.tcl  Global placement
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 3_scan

run_hook global_place

# Timing-driven placement buffers nets as it goes, and its buffers join no
# region, so a level with regions places by wire length alone.
set placement_options [list -density $place(density)]
if {$place(timing_driven)} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# Regions have drawn each unit to its part of the spine. They go now, because
# repair buffers join no group and legalization would keep them out.
foreach region [[ord::get_db_block] getRegions] {
    puts "Region [$region getName] released"
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage 4_global
