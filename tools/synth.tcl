# ==============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ==============================================================================

lassign $argv design results
file mkdir $results

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The LVT files come first, so flops, latches and clock gates are LVT and the
# time unit is the picosecond of the kit.
read_liberty {*}$::env(LIB_FILES)
read_lef {*}$::env(LEF_FILES)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# DFFHQx4 and the cells below have no scan twin, and SLVT sequential cells are
# banned by the coming kit update. Scan flops go in by the layout's own swap.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFLQN*
    DHLx* DLLx* SDF* ICGx*DC_*
}

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set rtl_options [list -top $design]
foreach box $::env(BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers keep their names and values, so the layout, the sign-off register
# check and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

file delete -force $results/stages
synthesize -stages $results/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist -flat -paths $results/synth.v
report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 20 > $results/synth_paths.txt
