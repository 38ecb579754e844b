# ==============================================================================
# finish.tcl  Fill, final database, netlist and parasitics
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl
load_with_tree 11_route extracted {SS TT FF}

if {[info exists vt_swap(setup_margin)]} {
    source $::env(FLOW_DIR)/vt_swap.tcl
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Every gap in the rows takes a decap or filler cell, so that the wells and
# rails run unbroken from tap to tap.
filler_placement $finish(fill)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
set block [ord::get_db_block]
write_db  $results/final.odb
write_def $results/final.def

set skipped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [lsearch $skipped [$master getName]] < 0} {
        lappend skipped [$master getName]
    }
}
write_verilog -remove_cells $skipped $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
write_summary final [list [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]]
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 1 > $reports/final_setup_SS.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $reports/final_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
