# ==============================================================================
# abstract.tcl  Placed slice as a LEF abstract and a timing view
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
set corner $::env(VIEW_CORNER)
set views [file join [file dirname $results] views]
file mkdir $views

# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
load_libraries [list $corner]
read_db $results/7_place.odb

# The views are written without the port drivers, because the model would
# count the driver of the clock port into every arc.
set source [open $::env(CONSTRAINTS_DIR)/$design.func.sdc]
set copy [open $views/$design.views.sdc w]
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $views/$design.views.sdc
wire_values
estimate_parasitics -placement

write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
