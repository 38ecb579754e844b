# ==============================================================================
# flat_extra_port_path.tcl  Reports for one output path in a flat session
# ==============================================================================
# Sourced by scripts/flat_timing.tcl through FLAT_EXTRA, after the constraints:
#   make check-flat-timing FLAT_MODES=func FLAT_CORNERS=SS \
#       FLAT_EXTRA=scripts/flat_extra_port_path.tcl FLAT_DIR=<folder>
# It prints the register that the output budgets are referred to, the path to
# hrsp_data[37] with both clocks expanded, and the clock path of the register
# that the top's own sign-off takes as that reference (runs/flat_timing.rst,
# section 8). The reports go to the session's log.

set reference [at_mean_arrival core_clk]
puts "Output reference: [get_full_name [lindex $reference end]]"
report_checks -to [get_ports {hrsp_data[37]}] -format full_clock_expanded -digits 1
report_checks -to [get_pins {u_regs.g_slice[7].g_counter[2].g_used.u_counter.counter[30]$_SDFF_PP0_/D}] \
    -format full_clock_expanded -digits 1
