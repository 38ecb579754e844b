# ==============================================================================
# estimate_error.tcl  Endpoint slack by wire estimate on one netlist
# ==============================================================================
# Run with the router on a routed slice stage that has its SPEF:
#   env DESIGN=wcb_slice RESULTS_DIR=<build>/wcb_slice/pnr REPORTS_DIR=<scratch>
#       PROBE_STAGE=final PROBE_OUT=<prefix> ...
# Writes the endpoint tables of hold at FF and setup at SS with the placement
# estimate on the platform's layer values, the placement estimate on the
# extraction rules, and the extraction, as PREFIX_<estimate>_<check>.txt.
# scripts/probes/estimate_error.py compares them.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend.tcl
set stage $::env(PROBE_STAGE)
set wires(rules) 0
load_with_tree $stage placement {SS FF}

proc write_ends {estimate} {
    foreach {check side scene} {hold min FF setup max SS} {
        sta::with_output_to_variable text {
            report_checks -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                -format end -digits 2
        }
        set out [open $::env(PROBE_OUT)_${estimate}_$check.txt w]
        puts $out $text
        close $out
    }
}

write_ends placement
set wires(rules) 1
run_hook wire_values
estimate_parasitics -placement
write_ends rules
read_spef $results/$stage.spef
write_ends extracted
