# ==============================================================================
# wcb_slice.tcl  Slice settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set cells(dont_use) {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFLQN* SDFL*
    DHLx* DLLx* ICGx*DC_*
}
set cells(tap) TAPCELL_ASAP7_75t_L
set cells(scan) {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# ------------------------------------------------------------------------------
# Wire estimates
# ------------------------------------------------------------------------------

# Estimates follow the extraction rules at every stage. With the platform's
# layer averages, hold at FF priced the SRAM clock wires 11 ps slower than
# extraction, and global routes read the input ports 16 ps worse than the
# placement did, and the repairs padded both.
set wires(rules) 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline came from the first synthesis at 54% utilization, SRAMs
# counted, 1.4 times as wide as high. It is frozen, so die holds its size
# and the utilization no longer sets it.
set floorplan(style)        block
set floorplan(macro_script) slice_macros.tcl
set floorplan(pin_script)   slice_pins.tcl
set floorplan(utilization)  54
set floorplan(aspect)       1.4
set floorplan(die)          {193.536 140.400}
set floorplan(margin)       1.08
set floorplan(x_step)       0.432
set floorplan(y_step)       2.16

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Data bank 0 stands on the west edge and bank 1 on the east edge, each as two
# SRAMs stacked with their pins facing the middle. The directory stands
# upright in the middle with its pins to the west, toward the compare logic.
# All of them keep a band free along the pin edge for the port registers.
set macro(port_band)   15.12
set macro(stack_gap)   0.54
set macro(halo)        2.16
set macro(dir_master)  fakeram_256x128
set macro(data_master) fakeram7_64x256
set macro(bank0)       {*bank\[0\]*}
set macro(bank1)       {*bank\[1\]*}
set macro(dir_offset)  0.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin sits on the spine edge, grouped in the order in which the
# top's buses run, with core_clk in the middle of the edge.
set pins(edge)  bottom
set pins(layer) M5
set pins(clock) core_clk
set pins(groups) {
    ingress    {in_valid in_hdr* in_data* in_credit}
    put        {put_req put_len* put_grant put_valid put_last put_hdr* put_data*}
    response   {rsp_credit rsp_valid rsp_data*}
    completion {cmp_valid cmp_data*}
    control    {rst_n slice_id* cfg_* evt_*}
    scan       {scan_en scan_in* scan_out*}
}
set pins(group_gap) 0.96

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn(script)     slice_grid.tcl
set pdn(rail_width) 0.018
set pdn(m5_width)   0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch)   5.4
set pdn(m5_offset)  0.3
set pdn(m6_width)   0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch)   5.4
set pdn(m6_offset)  0.513

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place(timing_driven) 1
set place(density)       0.62
set place(slew_margin)   10
set place(cap_margin)    10
set place(max_slew)      250
set place(setup_margin)  0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Four chains from scan_in[3:0] to scan_out[3:0], all on core_clk.
set scan(domains)     {core_clk 0 3}
set scan(columns)     4
set scan(blocks)      {}
set scan(block_clock) {}
set scan(sync_first)  {sync\.stage\[0\]}

# Once the tree is built, each chain takes the flops of one clock leaf in a
# row. Hops across leaves pay the skew and the derates below their branch
# point, and in run 12 carried all of the 8,500 hold buffers on scan paths.
set scan(order_by_leaf) 1

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report(script) slice_report.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Where no extraction rules are read, clock wires are estimated on M5, where
# the tree runs, in place of the platform's average of 51 ohm/um. The SRAM
# clock pins leave the tree while it is built, because the tree builder would
# otherwise balance them on a macro tree of their own, and each gets a clock
# buffer of its own afterwards. A skew bound of 20 ps keeps the tree from
# delaying the response registers by 30 ps for slack that the slice does not
# need, which the top would pay in insertion.
# Each SRAM leads its registers by up to 15 ps at FF, to spare hold buffers on
# its inputs, and by at most 75 ps at SS, where it is the earliest sink of the
# block. An SRAM 104 ps ahead at SS took the flat skew to 99.4 ps before the
# update and 104.1 ps after it. A BUFx2 delay cell takes about 10 ps of lead
# at FF and 16 ps at SS.
set cts(wire_layer)  M5
set cts(buffers)     {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts(root_buffer) BUFx24_ASAP7_75t_SL
set cts(detach)      {fakeram* clk}
set cts(sram_buffer) BUFx12_ASAP7_75t_SL
set cts(sram_lead)     15
set cts(sram_lead_max) 75
set cts(sram_delay)    BUFx2_ASAP7_75t_L
set cts(sram_delays)   4
set cts(gate)        ICG*
set cts(max_skew)    20
set cts(options)     {}

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------

# The hold margin covers the spread between estimated and extracted wires on
# the short scan and port paths. Wider margins pad thousands of scan hops.
# With the port minimums of the constraints and the chains in leaf order,
# hold repair needs 10 to 15% of the cells, so the cap stays at 20%.
set post_cts(setup_margin) 5
set post_cts(hold_margin)  3
set post_cts(hold_buffers) 20
# Ends that meet the hold margin get no padding beyond it.
set post_cts(pad_met_ends) 0
set post_cts(port_buffer)  BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The directory SRAM blocks M2 and M4 over its 84 um, so east-west wires
# cross the middle of the slice on M6 alone. M6 has no pin access to keep
# tracks for, and its reserve is 10% where the lower layers keep 25%.
set route(signal_layers)    M2-M6
set route(clock_layers)     M4-M6
set route(adjustment)       0.25
set route(layer_adjustment) {M6 0.10}
# Hold on extracted wires keeps a wider margin, because sign-off read the
# input ports' hold up to 4 ps worse than the router's own extraction. Port
# inputs are registered at the pin, so their setup and hold windows are a few
# ps wide, and the setup margin there gives way to hold.
set route(hold_margin)      8
set route(setup_margin)     2
set route(top_layer)        M6
# Routed, a few leaf nets run far to some of their sinks. Sinks whose clock
# slew then lies over 57 ps at SS, 3 ps under sign-off's 60 ps at TT, get a
# copy of their leaf buffer beside them (flow/clock_split.tcl).
set route(clock_slew_ps)    57
# Port buffers are BUFx2 and dont_touch, so no repair sizes them. An output
# whose setup at SS stays under 8 ps after the repair takes a BUFx6f, which
# the updated kit keeps, and keeps the slice's port windows over 5 ps.
set route(output_buffer)    BUFx6f_ASAP7_75t_L
set route(output_margin)    8

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Port input ends within a few ps of setup at SS after routing trade hold
# buffers for SLVT twins while hold at FF stays 8 ps in hand, because
# sign-off reads those ends about 1 ps worse in setup and up to 4 ps worse
# in hold than the router does.
set vt_swap(setup_margin) 5
set vt_swap(hold_margin)  8

# Fill comes in both flavours, because the placer keeps the implant of each
# gap equal to that of its neighbours.
set finish(fill) {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
