# ==============================================================================
# wcb_top.tcl  Top-level settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Spine repeaters are LVT, which keeps SLVT under a quarter of the cells.
set cells(dont_use) {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFLQN* SDFL*
    DHLx* DLLx* ICGx*DC_*
    BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL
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

# Estimates follow the extraction rules at every stage, as in the slice.
set wires(rules) 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Four columns of two slices, 12 um channels between the columns and 12 um
# margins at the edges, with the 74 um spine between the rows. The spine
# holds the worst cut of about 1,630 wires in 80% of the derated M4 and M6
# tracks.
set floorplan(style)         columns
set floorplan(macro_script)  top_macros.tcl
set floorplan(pin_script)    top_pins.tcl
set floorplan(region_script) top_regions.tcl
set floorplan(block_master)  wcb_slice
set floorplan(columns)       4
set floorplan(channel)       12
set floorplan(edge_margin)   12
set floorplan(spine)         74
set floorplan(die)           {}
set floorplan(margin)        1.08
set floorplan(x_step)        0.432
set floorplan(y_step)        0.27

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro(halo)  1.08
set macro(north) R0
set macro(south) MX

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Spine units by the data flow: ingress, response FIFOs and registers at the
# west end, the put arbiter and port registers at the east end, and one
# merge stage of each bus in every column. The west end spans column 0, the
# east end the last 60 um, and the merge stages of columns 1 to 3 take the
# middle 40% of their column. The floorplan check holds every unit to its
# part of the spine.
set regions(east_width)   60
set regions(column_share) 0.4
set regions(cone_depth)   2
set regions(west) {
    {^u_ingress\.}
    {^u_rsp_merge\.}
    {^u_regs\.}
    {^u_reg_port\.}
    {^u_reset\.u_}
}
set regions(east) {
    {^u_egress\.(port_|cmp_|credit|grant|pending|pointer|busy)}
}
set regions(column) {
    {^u_egress\.merge_beat\[(\d)\]}
    {^u_egress\.merge_valid\[(\d)\]}
    {^u_rsp_merge\.merge_data\[(\d)\]}
    {^u_rsp_merge\.merge_valid\[(\d)\]}
    {^u_reset\.stage_rst_n\[(\d)\]}
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Host link on the west edge and fabric port on the east edge, both across
# the spine. Register port, scan, clocks and resets on the south edge, with
# core_clk near the southwest corner.
set pins(west) {
    ingress  {ing_valid ing_ready ing_hdr* ing_data*}
    response {hrsp_valid hrsp_ready hrsp_data*}
}
set pins(east) {
    put        {fput_credit fput_valid fput_last fput_hdr* fput_data*}
    completion {fcmp_valid fcmp_data*}
}
set pins(south) {
    reset    {core_rst_n reg_clk reg_rst_n}
    register {reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata*}
    scan     {scan_en scan_in[15] scan_out[15]}
}

# Chain k of the core_clk chains runs in the k-th fifteenth of the spine, west
# to east, so its two scan pins stand on the south edge below it. Spans are in
# um from the west edge, or from the east edge where negative.
set pins(scan_chains)  15
set pins(scan_span)    {170 -20}
set pins(clock)        core_clk
set pins(clock_offset) 14
set pins(side_layer)   {M4 M6}
set pins(south_layer)  M5
set pins(south_span)   {20 160}
set pins(group_gap)    0.96

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn(script)     top_grid.tcl
set pdn(rail_width) 0.018
set pdn(m5_width)   0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch)   10.8
set pdn(m5_offset)  0.3
# The M8 and M9 mesh carries the slices' current too (about 50 mW each), and
# sign-off reads 0.4 ohm a square on both layers. At 1.6 um on a 21.6 um pitch
# the mesh dropped 6.3% (VDD) and 7.1% (VSS), most of it as current running
# sideways in the slices' M6 straps between stacks 21.6 um apart. M9 takes
# the widest allowed 2 um, 1 um apart as wide metal must be, on a 6 um pitch,
# so each pad feeds two or three straps and every slice strap gets a stack
# each 6 um. M8 stays sparse, because its stacks to M5 take M6 and M7 tracks
# in the spine (a dense M8 raised the global route's overflow after repair
# from 3,605 to 6,244 tracks). Over the slices, where the core grid has no
# M8, the slice grid adds dense M8 and M7 straps (grid estimate: 4.1% drop
# with the slices' M6 as the only sideways layer, 1.7% with them).
set pdn(m8_width)   1.6
set pdn(m8_spacing) 1.6
set pdn(m8_pitch)   21.6
set pdn(m9_width)   2.0
set pdn(m9_spacing) 1.0
set pdn(m9_pitch)   6.0
set pdn(m8_m9_cut)  0.114
set pdn(stack_cut)  {0.34 0.114}
set pdn(slice_m7_width)   0.544
set pdn(slice_m7_spacing) 2.456
set pdn(slice_m7_pitch)   6.0
set pdn(slice_m7_offset)  1.5
set pdn(slice_m8_width)   2.0
set pdn(slice_m8_spacing) 1.0
set pdn(slice_m8_pitch)   6.0
set pdn(slice_m8_offset)  1.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place(timing_driven) 0
set place(density)       0.55
set place(slew_margin)   10
set place(cap_margin)    10
set place(max_slew)      250
set place(setup_margin)  0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains 0 to 14 string the slices' chains with the top's core_clk flops, and
# chain 15 holds the reg_clk flops alone.
set scan(domains)     {core_clk 0 14 reg_clk 15 15}
set scan(columns)     2
set scan(blocks)      {wcb_slice}
set scan(block_clock) core_clk
set scan(sync_first)  {sync\.stage\[0\]}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report(script) top_report.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# A placed trunk (cts(trunk_script)) runs from the core_clk pin near the
# southwest corner along the margin below the south row, and branches as a
# balanced tree of BUFx12f cells to one tap for each column of slices on the
# spine, with a repeater every 300 um. The tree builder builds and balances
# the tree below the taps, to the slice clock pins and the spine flops, by the
# insertion that the slices' timing views state. Trunk nets keep to M6 and
# M7 (route(clock_layers)) at 0.12 um spacing, almost four times the
# minimum, to keep coupling off them. On the same slices, double width and
# spacing made the latest flat arrival 39 ps later (554.2 against 515.2 ps).
# Left to the tree builder, the path from the pin to the farthest slice took
# 348 ps of the latest arrival, and the update's capacitance took it to
# 594.6 ps.
set cts(wire_layer)  M7
set cts(buffers)     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts(root_buffer) BUFx24_ASAP7_75t_SL
set cts(detach)      {}
set cts(gate)        ICG*
set cts(max_skew)    40
set cts(ndr)         {clock_trunk *1 {M6 0.12 M7 0.12}}
set cts(trunk_script) top_trunk.tcl
set cts(trunk_cell)   BUFx12f_ASAP7_75t_SL
set cts(trunk_step)   300

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------

set post_cts(setup_margin) 5
set post_cts(hold_margin)  3
set post_cts(hold_buffers) 40
# Ends that meet the hold margin get no padding beyond it. Without this, one
# repair on global routes put 5,768 buffers on 18 ends that missed.
set post_cts(pad_met_ends) 0
set post_cts(port_buffer)  BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route(signal_layers)    M2-M7
set route(clock_layers)     M6-M7
set route(adjustment)       0.25
set route(layer_adjustment) {}
# Hold on extracted wires keeps a wider margin, because sign-off read the
# slice inputs' hold up to 4 ps worse than the router's own extraction, and
# the top's input ports up to 4.6 ps worse on the placed trunk.
# Sign-off read the long spine paths from slice to merge register 25 to 32 ps
# worse than the router did, through their twenty-odd repeaters, so setup
# keeps 45 ps in hand.
set route(hold_margin)      8
set route(setup_margin)     45
set route(top_layer)        M7
set route(cut_script)       top_cuts.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

set finish(fill) {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Sign-off feeds the grid at the chip's bumps, not over its whole top straps.
# Each rail has bumps on a 50 um grid with 16 um pads, over the M9 straps.
set bump(pitch) 50.0
set bump(pad)   16.0
set bump(layer) M9
