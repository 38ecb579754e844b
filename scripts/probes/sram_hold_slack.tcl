# ==============================================================================
# sram_hold_slack.tcl  Hold slack at FF of every SRAM input of the slice
# ==============================================================================
# Run with the router on one stage of a slice build:
#   env DESIGN=wcb_slice RESULTS_DIR=<build>/wcb_slice/pnr REPORTS_DIR=<scratch>
#       PROBE_STAGE=9_post_cts PROBE_PARA=placement PROBE_OUT=<file> ...
# (PROBE_STAGE=final PROBE_PARA=extracted for the routed level). Writes the
# driver of each SRAM input and the endpoint table of the FF scene to
# PROBE_OUT (runs/slice_budget.rst, section 10).

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl
load_with_tree $::env(PROBE_STAGE) $::env(PROBE_PARA) {SS FF}
set sram_pins {}
set out [open $::env(PROBE_OUT) w]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        lappend sram_pins $pin
        set net [get_nets -of_objects $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set driver [expr {[llength $drivers] ? [get_full_name [lindex $drivers 0]] : "port"}]
        puts $out "driver [get_full_name $pin] $driver"
    }
}
sta::with_output_to_variable text {
    report_checks -path_delay min -scenes FF -to $sram_pins -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
}
puts $out $text
close $out
