# ==============================================================================
# sram_clock_lead.tcl  SRAM clock arrival against launching registers
# ==============================================================================
# Run with the router on one stage of a slice build:
#   env DESIGN=wcb_slice RESULTS_DIR=<build>/wcb_slice/pnr REPORTS_DIR=<scratch>
#       PROBE_STAGE=final PROBE_PARA=extracted ...
# For each SRAM and corner it prints the clock network delay of the launching
# registers and of the SRAM on the worst path into each of its inputs.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl
load_with_tree $::env(PROBE_STAGE) $::env(PROBE_PARA) {SS FF}

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

puts [format "%-34s %-6s %5s %8s %8s %8s %8s %8s" SRAM Corner Pins Launch Capture Lead "Min slack" "Median"]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set data_pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend data_pins $pin }
    }
    foreach scene {SS FF} side {max min} {
        sta::with_output_to_variable text {
            report_checks -path_delay $side -scenes $scene -to $data_pins -group_path_count [llength $data_pins] \
                -endpoint_path_count 1 -digits 1
        }
        set launch {}
        set capture {}
        set slacks {}
        set edge launch
        foreach line [split $text \n] {
            if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
                lappend $edge $delay
                set edge [expr {$edge eq "launch" ? "capture" : "launch"}]
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
                lappend slacks $slack
            }
        }
        if {![llength $launch] || [llength $launch] != [llength $capture]} {
            error "no paths at $scene into [get_full_name $inst]"
        }
        puts [format "%-34s %-6s %5d %8.1f %8.1f %8.1f %8.1f %8.1f" [get_full_name $inst] $scene [llength $launch] \
            [median $launch] [median $capture] [expr {[median $launch] - [median $capture]}] \
            [lindex [lsort -real $slacks] 0] [median $slacks]]
    }
}
