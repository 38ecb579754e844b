# ==============================================================================
# wcb_slice.shift.sdc  Slice constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds scan_en high, so every scan flop takes SI and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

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

# The functional ports keep their 800 ps budgets, and the scan ports get
# 4000 ps of the 10000 ps shift cycle on each side.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set slice_inputs [get_ports {rst_n slice_id* in_valid in_hdr* in_data* put_grant cmp_valid cmp_data* rsp_credit cfg_*}]
set slice_outputs [get_ports {in_credit put_req put_len* put_valid put_last put_hdr* put_data* rsp_valid rsp_data* evt_*}]

set_input_delay  {*}$outside -max 800  $slice_inputs
set_input_delay  {*}$outside -min 0    $slice_inputs
set_output_delay {*}$outside -max 800  $slice_outputs
set_output_delay {*}$outside -min 0    $slice_outputs

set_input_delay  {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
