# ==============================================================================
# handoff.tcl  Timing view, abstract and constraints of the routed level
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set corner $::env(VIEW_CORNER)
set handoff [file join [file dirname $results] handoff]
file mkdir $handoff

# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output, which hides hold misses at the next level up.
load_libraries [list $corner]
read_db $results/final.odb

# The timing view is written without the port drivers, because the model
# would count the driver of the clock port into every arc.
set source [open $::env(CONSTRAINTS_DIR)/$design.func.sdc]
set copy [open $handoff/$design.views.sdc w]
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
wire_values
read_spef $results/final.spef
read_sdc $handoff/$design.views.sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

write_timing_model -scene $corner -library_name ${design}_$corner $handoff/${design}_$corner.lib

# ------------------------------------------------------------------------------
# Corner-free views, once
# ------------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    write_sdc $handoff/$design.func.sdc
    file copy -force $results/final.v $handoff/$design.v
    file copy -force $results/final.spef $handoff/$design.spef
    file copy -force $results/final.gds $handoff/$design.gds
}
