# ==============================================================================
# wcb_slice.func.sdc  Slice constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift is off in functional mode, so every scan flop takes D and every clock
# gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every slice port is registered next to its pin, so a boundary path is one
# flop-to-flop hop split between the slice and the top. The slice keeps 170 ps
# of the 1000 ps cycle on each side (1000 less 30 uncertainty less 800), which
# holds a clock-to-output or a setup time of about 60 ps at SS plus one buffer
# and the wire to the pin. The top keeps 800 ps for its spine wire, counted
# from the mean arrival of core_clk at the slice registers.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set slice_inputs [get_ports {rst_n slice_id* in_valid in_hdr* in_data* put_grant cmp_valid cmp_data* rsp_credit cfg_* scan_in*}]
set slice_outputs [get_ports {in_credit put_req put_len* put_valid put_last put_hdr* put_data* rsp_valid rsp_data* evt_* scan_out*}]

set_input_delay  {*}$outside -max 800 $slice_inputs
set_input_delay  {*}$outside -min 0   $slice_inputs
set_output_delay {*}$outside -max 800 $slice_outputs
set_output_delay {*}$outside -min 0   $slice_outputs
