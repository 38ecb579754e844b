# ==============================================================================
# wcb_top.shift.sdc  Top-level constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk reg_clk}]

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

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Host link, west edge
set_input_delay  {*}$core_outside -max 400 [get_ports {ing_valid ing_hdr* ing_data* hrsp_ready}]
set_input_delay  {*}$core_outside -min 0   [get_ports {ing_valid ing_hdr* ing_data* hrsp_ready}]
set_output_delay {*}$core_outside -max 450 [get_ports {ing_ready hrsp_valid hrsp_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {ing_ready hrsp_valid hrsp_data*}]

# Fabric port, east edge
set_input_delay  {*}$core_outside -max 500 [get_ports {fput_credit fcmp_valid fcmp_data*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {fput_credit fcmp_valid fcmp_data*}]
set_output_delay {*}$core_outside -max 500 [get_ports {fput_valid fput_last fput_hdr* fput_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {fput_valid fput_last fput_hdr* fput_data*}]

# Register port, south edge
set_input_delay  {*}$reg_outside -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0    [get_ports {reg_ack reg_rdata*}]

# Scan ports, south edge. Chain 15 holds the reg_clk flops.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 4000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$reg_outside  -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside  -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside  -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside  0 [get_ports reg_rst_n]

# Both resets are asynchronous at the pins and enter through a wcb_sync
# synchronizer, so only the wire to its first stage is bounded, to one core
# period, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ------------------------------------------------------------------------------
# Register crossing
# ------------------------------------------------------------------------------

# The four-phase handshake passes request and acknowledge through wcb_sync,
# and the address, data and read data are held until the synchronized level
# is seen two receiving edges later. The clocks stay asynchronous in shift, so
# each crossing wire keeps its bound of one core period and hold does not
# apply between them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
