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

# The functional ports keep their functional budgets. The scan ports get
# 4500 ps of the 10000 ps shift cycle outside, because the top's own scan
# ports take 4000 ps and its wire to a slice pin up to 260 ps more
# (Specification, section 3.3).

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress
set_input_delay  {*}$outside -max 700 [get_ports in_valid]
set_input_delay  {*}$outside -max 800 [get_ports {in_hdr* in_data*}]
set_input_delay  {*}$outside -min 85  [get_ports in_valid]
set_input_delay  {*}$outside -min 25  [get_ports {in_hdr* in_data*}]
set_output_delay {*}$outside -max 800 [get_ports in_credit]
set_output_delay {*}$outside -min 0   [get_ports in_credit]

# Puts
set_input_delay  {*}$outside -max 700 [get_ports put_grant]
set_input_delay  {*}$outside -min 40  [get_ports put_grant]
set_output_delay {*}$outside -max 800 [get_ports {put_req put_len* put_valid}]
set_output_delay {*}$outside -min -5  [get_ports {put_req put_len* put_valid}]
set_output_delay {*}$outside -max 300 [get_ports {put_last put_hdr* put_data*}]
set_output_delay {*}$outside -min -25 [get_ports {put_last put_hdr* put_data*}]

# Completions and responses
set_input_delay  {*}$outside -max 700 [get_ports {cmp_valid cmp_data* rsp_credit}]
set_input_delay  {*}$outside -min 35  [get_ports {cmp_valid cmp_data*}]
set_input_delay  {*}$outside -min 70  [get_ports rsp_credit]
set_output_delay {*}$outside -max 500 [get_ports rsp_valid]
set_output_delay {*}$outside -min -25 [get_ports rsp_valid]
set_output_delay {*}$outside -max 300 [get_ports rsp_data*]
set_output_delay {*}$outside -min -30 [get_ports rsp_data*]

# Control and counter events
set_input_delay  {*}$outside -max 700 [get_ports {rst_n slice_id* cfg_*}]
set_input_delay  {*}$outside -min 65  [get_ports {rst_n slice_id* cfg_*}]
set_output_delay {*}$outside -max 700 [get_ports evt_*]
set_output_delay {*}$outside -min -25 [get_ports evt_*]

# Scan
set_input_delay  {*}$outside -max 4500 [get_ports scan_in*]
set_input_delay  {*}$outside -min 20   [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
