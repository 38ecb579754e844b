# ==============================================================================
# handoff_shift.tcl  Constraints of the scan shift mode for the hand-off
# ==============================================================================

# The repository's shift constraints refer the port budgets to the mean clock
# arrival at the port registers, which a helper computes when they are read.
# They are read here on the routed level and written out with that reference
# resolved to one register's clock pin, so that the hand-off file reads in any
# timer without the helper.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set handoff [file join [file dirname $results] handoff]
file mkdir $handoff

load_libraries [list SS]
read_db $results/final.odb
wire_values
read_spef $results/final.spef
read_sdc $::env(CONSTRAINTS_DIR)/$design.shift.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff/$design.shift.sdc
