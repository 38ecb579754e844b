// ============================================================================
// wcb_slice.v  Hardened slice partition
// ============================================================================

module wcb_slice #(
    parameter COMBINE_GROUPS = 24
) (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire [2:0] slice_id,
    input  wire       in_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  in_hdr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [511:0] in_data,
    output wire         in_credit,
    output wire         put_req,
    output wire [1:0]   put_len,
    input  wire         put_grant,
    output wire         put_valid,
    output wire         put_last,
    output wire [63:0]  put_hdr,
    output wire [511:0] put_data,
    input  wire         cmp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  cmp_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        rsp_valid,
    output wire [95:0] rsp_data,
    input  wire        rsp_credit,
    input  wire        cfg_combine_en,
    input  wire [7:0]  cfg_age_limit,
    output wire        evt_line,
    output wire        evt_request,
    output wire        evt_snoop,
    output wire        evt_recall,
    output wire        evt_put,
    output wire        evt_proto_error,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out
);

    localparam NG = COMBINE_GROUPS;

    localparam OP_REQ_OWN = 2'd0;
    localparam OP_EVICT   = 2'd1;
    localparam OP_SNOOP   = 2'd3;

    // ------------------------------------------------------------------------
    // Reset and configuration registers
    // ------------------------------------------------------------------------

    reg       rst_q;
    reg [2:0] slice_q;

    always @(posedge core_clk) begin
        rst_q   <= rst_n;
        slice_q <= slice_id;
    end

    reg       combine_en_q;
    reg [7:0] age_limit_q;

    always @(posedge core_clk) begin
        if (!rst_q) begin
            combine_en_q <= 1'b1;
            age_limit_q  <= 8'h20;
        end else begin
            combine_en_q <= cfg_combine_en;
            age_limit_q  <= cfg_age_limit;
        end
    end

    // ------------------------------------------------------------------------
    // Input register and queue
    // ------------------------------------------------------------------------

    wire         clear_done;
    wire         head_valid;
    wire [1:0]   head_op;
    wire [39:0]  head_addr;
    wire [15:0]  head_tag;
    wire         head_has_data;
    wire [511:0] head_data;
    wire         take;

    wcb_slice_in u_in (
        .clk           (core_clk),
        .rst_n         (rst_q),
        .scan_en       (scan_en),
        .in_valid      (in_valid),
        .in_hdr        (in_hdr[58:0]),
        .in_data       (in_data),
        .in_credit     (in_credit),
        .clear_done    (clear_done),
        .head_valid    (head_valid),
        .head_op       (head_op),
        .head_addr     (head_addr),
        .head_tag      (head_tag),
        .head_has_data (head_has_data),
        .head_data     (head_data),
        .take          (take)
    );

    // A message leaves the input stage when the directory queue has room
    // and, for a line of data, the combining buffer takes the line.
    wire dir_space;
    wire line_ready;

    assign take = head_valid & dir_space & (~head_has_data | line_ready);

    wire nodata_ready = head_valid & dir_space & ~head_has_data;

    // ------------------------------------------------------------------------
    // Directory
    // ------------------------------------------------------------------------

    wire        replay_valid;
    wire [2:0]  replay_index;
    wire [2:0]  replay_op;
    wire [39:0] replay_addr;
    wire [15:0] replay_tag;
    wire        replay_take;
    wire [3:0]  park_free;
    wire [3:0]  rsp_free;
    wire [39:0] l_addr;
    wire        d_valid;
    wire [2:0]  d_op;
    wire [39:0] d_addr;
    wire [15:0] d_tag;
    wire        d_replay;
    wire [2:0]  d_replay_index;
    wire        d_hit;
    wire        d_hit_held;
    wire        d_full;
    wire        d_victim_ok;
    wire [39:0] d_victim_addr;
    wire        d_same_line_prev;
    wire        d_prev_victim;
    wire        update_insert;
    wire        update_insert_held;
    wire        update_remove;
    wire        update_mark_owned;
    wire        update_mark_held;
    wire [2:0]  flight_rsp;
    wire        l_park_need;

    wcb_dir u_dir (
        .clk                (core_clk),
        .rst_n              (rst_q),
        .scan_en            (scan_en),
        .slice_id           (slice_q),
        .in_valid           (take),
        .in_nodata_ready    (nodata_ready),
        .in_op              (head_op),
        .in_addr            (head_addr),
        .in_tag             (head_tag),
        .in_space           (dir_space),
        .replay_valid       (replay_valid),
        .replay_index       (replay_index),
        .replay_op          (replay_op),
        .replay_addr        (replay_addr),
        .replay_tag         (replay_tag),
        .replay_take        (replay_take),
        .park_free          (park_free),
        .rsp_free           (rsp_free),
        .flight_rsp         (flight_rsp),
        .l_park_need        (l_park_need),
        .l_addr             (l_addr),
        .d_valid            (d_valid),
        .d_op               (d_op),
        .d_addr             (d_addr),
        .d_tag              (d_tag),
        .d_replay           (d_replay),
        .d_replay_index     (d_replay_index),
        .d_hit              (d_hit),
        .d_hit_held         (d_hit_held),
        .d_full             (d_full),
        .d_victim_ok        (d_victim_ok),
        .d_victim_addr      (d_victim_addr),
        .d_same_line_prev   (d_same_line_prev),
        .d_prev_victim      (d_prev_victim),
        .update_insert      (update_insert),
        .update_insert_held (update_insert_held),
        .update_remove      (update_remove),
        .update_mark_owned  (update_mark_owned),
        .update_mark_held   (update_mark_held),
        .clear_done         (clear_done)
    );

    // ------------------------------------------------------------------------
    // Race table
    // ------------------------------------------------------------------------

    wire [NG-1:0] group_match;
    wire          group_stage;
    wire [NG-1:0] force_drain;
    wire          rsp0_valid;
    wire [58:0]   rsp0_data;
    wire          rsp1_valid;
    wire [28:0]   rsp1_victim;
    wire          error_event;
    wire          entry_free_any;
    wire [3:0]    entry_free_index;
    wire          entry_alloc;
    wire [37:0]   entry_alloc_block;
    wire [3:0]    entry_alloc_mask;
    wire [63:0]   entry_alloc_tags;
    wire [3:0]    entry_alloc_tag_valid;
    wire [15:0]   entry_valid;
    wire          extra_add;
    wire [4:0]    extra_add_group;
    wire [1:0]    extra_add_line;
    wire [15:0]   extra_add_tag;
    wire          extra_full;
    wire          extra_ready;
    wire [1:0]    extra_line;
    wire [15:0]   extra_tag;
    wire          extra_take;
    wire [4:0]    transfer_group;
    wire [3:0]    entry_read_index;
    wire [37:0]   entry_read_block;
    wire [3:0]    entry_read_mask;
    wire [63:0]   entry_read_tags;
    wire [3:0]    entry_read_tag_valid;
    wire          entry_release;
    wire [3:0]    entry_release_index;
    wire [37:0]   entry_release_block;
    wire [3:0]    entry_release_mask;

    wcb_race #(
        .COMBINE_GROUPS (NG)
    ) u_race (
        .clk                   (core_clk),
        .rst_n                 (rst_q),
        .scan_en               (scan_en),
        .l_addr                (l_addr),
        .group_match           (group_match),
        .group_stage           (group_stage),
        .d_valid               (d_valid),
        .d_op                  (d_op),
        .d_addr                (d_addr),
        .d_tag                 (d_tag),
        .d_replay              (d_replay),
        .d_replay_index        (d_replay_index),
        .d_hit                 (d_hit),
        .d_hit_held            (d_hit_held),
        .d_full                (d_full),
        .d_victim_ok           (d_victim_ok),
        .d_victim_addr         (d_victim_addr),
        .d_same_line_prev      (d_same_line_prev),
        .d_prev_victim         (d_prev_victim),
        .l_park_need           (l_park_need),
        .update_insert         (update_insert),
        .update_insert_held    (update_insert_held),
        .update_remove         (update_remove),
        .update_mark_owned     (update_mark_owned),
        .update_mark_held      (update_mark_held),
        .force_drain           (force_drain),
        .rsp0_valid            (rsp0_valid),
        .rsp0_data             (rsp0_data),
        .rsp1_valid            (rsp1_valid),
        .rsp1_victim           (rsp1_victim),
        .evt_proto_error       (error_event),
        .replay_valid          (replay_valid),
        .replay_index          (replay_index),
        .replay_op             (replay_op),
        .replay_addr           (replay_addr),
        .replay_tag            (replay_tag),
        .replay_take           (replay_take),
        .park_free             (park_free),
        .entry_free_any        (entry_free_any),
        .entry_free_index      (entry_free_index),
        .entry_alloc           (entry_alloc),
        .entry_alloc_group     (transfer_group),
        .entry_alloc_block     (entry_alloc_block),
        .entry_alloc_mask      (entry_alloc_mask),
        .entry_alloc_tags      (entry_alloc_tags),
        .entry_alloc_tag_valid (entry_alloc_tag_valid),
        .entry_valid           (entry_valid),
        .entry_read_index      (entry_read_index),
        .entry_read_block      (entry_read_block),
        .entry_read_mask       (entry_read_mask),
        .entry_read_tags       (entry_read_tags),
        .entry_read_tag_valid  (entry_read_tag_valid),
        .entry_release         (entry_release),
        .entry_release_index   (entry_release_index),
        .entry_release_block   (entry_release_block),
        .entry_release_mask    (entry_release_mask),
        .extra_add             (extra_add),
        .extra_add_group       (extra_add_group),
        .extra_add_line        (extra_add_line),
        .extra_add_tag         (extra_add_tag),
        .extra_full            (extra_full),
        .extra_ready           (extra_ready),
        .extra_line            (extra_line),
        .extra_tag             (extra_tag),
        .extra_take            (extra_take)
    );

    // ------------------------------------------------------------------------
    // Combining groups and data banks
    // ------------------------------------------------------------------------

    wire         drain_valid;
    wire [4:0]   drain_group;
    wire         drain_pop;
    wire [4:0]   group_read_index;
    wire [37:0]  group_read_block;
    wire [3:0]   group_read_mask;
    wire [63:0]  group_read_tags;
    wire [3:0]   group_read_tag_valid;
    wire         transfer_valid;
    wire [3:0]   transfer_mask;
    wire         group_free_valid;
    wire [4:0]   group_free_index;
    wire [4:0]   busy_group;
    wire         busy_pending;
    wire [1:0]   bank_read;
    wire [5:0]   bank_row0;
    wire [5:0]   bank_row1;
    wire [511:0] bank_data0;
    wire [511:0] bank_data1;

    wcb_combine #(
        .COMBINE_GROUPS (NG)
    ) u_combine (
        .clk                  (core_clk),
        .rst_n                (rst_q),
        .scan_en              (scan_en),
        .cfg_combine_en       (combine_en_q),
        .cfg_age_limit        (age_limit_q),
        .line_addr            (head_addr),
        .line_evict           (head_op == OP_EVICT),
        .line_tag             (head_tag),
        .line_data            (head_data),
        .line_ready           (line_ready),
        .line_take            (take & head_has_data),
        .extra_add            (extra_add),
        .extra_add_group      (extra_add_group),
        .extra_add_line       (extra_add_line),
        .extra_add_tag        (extra_add_tag),
        .extra_full           (extra_full),
        .lookup_addr          (l_addr),
        .lookup_match         (group_match),
        .lookup_stage         (group_stage),
        .force_drain          (force_drain),
        .drain_valid          (drain_valid),
        .drain_group          (drain_group),
        .drain_pop            (drain_pop),
        .group_read_index     (group_read_index),
        .group_read_block     (group_read_block),
        .group_read_mask      (group_read_mask),
        .group_read_tags      (group_read_tags),
        .group_read_tag_valid (group_read_tag_valid),
        .transfer_valid       (transfer_valid),
        .transfer_group       (transfer_group),
        .transfer_mask        (transfer_mask),
        .group_free_valid     (group_free_valid),
        .group_free_index     (group_free_index),
        .busy_group           (busy_group),
        .busy_pending         (busy_pending),
        .bank_read            (bank_read),
        .bank_row0            (bank_row0),
        .bank_row1            (bank_row1),
        .bank_data0           (bank_data0),
        .bank_data1           (bank_data1)
    );

    // ------------------------------------------------------------------------
    // Put builder and output stage
    // ------------------------------------------------------------------------

    wire put_event;
    wire recall_q;

    wcb_put u_put (
        .clk                   (core_clk),
        .rst_n                 (rst_q),
        .scan_en               (scan_en),
        .slice_id              (slice_q),
        .put_req               (put_req),
        .put_len               (put_len),
        .put_grant             (put_grant),
        .put_valid             (put_valid),
        .put_last              (put_last),
        .put_hdr               (put_hdr),
        .put_data              (put_data),
        .drain_valid           (drain_valid),
        .drain_group           (drain_group),
        .drain_pop             (drain_pop),
        .group_read_index      (group_read_index),
        .group_read_block      (group_read_block),
        .group_read_mask       (group_read_mask),
        .group_read_tags       (group_read_tags),
        .group_read_tag_valid  (group_read_tag_valid),
        .transfer_valid        (transfer_valid),
        .transfer_group        (transfer_group),
        .transfer_mask         (transfer_mask),
        .group_free_valid      (group_free_valid),
        .group_free_index      (group_free_index),
        .busy_group            (busy_group),
        .busy_pending          (busy_pending),
        .entry_free_any        (entry_free_any),
        .entry_free_index      (entry_free_index),
        .entry_alloc           (entry_alloc),
        .entry_alloc_block     (entry_alloc_block),
        .entry_alloc_mask      (entry_alloc_mask),
        .entry_alloc_tags      (entry_alloc_tags),
        .entry_alloc_tag_valid (entry_alloc_tag_valid),
        .bank_read             (bank_read),
        .bank_row0             (bank_row0),
        .bank_row1             (bank_row1),
        .bank_data0            (bank_data0),
        .bank_data1            (bank_data1),
        .evt_put               (put_event)
    );

    // ------------------------------------------------------------------------
    // Responses and completions
    // ------------------------------------------------------------------------

    wcb_slice_rsp u_rsp (
        .clk                  (core_clk),
        .rst_n                (rst_q),
        .scan_en              (scan_en),
        .slice_id             (slice_q),
        .rsp_credit           (rsp_credit),
        .rsp_valid            (rsp_valid),
        .rsp_data             (rsp_data),
        .cmp_valid            (cmp_valid),
        .cmp_entry            (cmp_data[6:3]),
        .rsp0_valid           (rsp0_valid),
        .rsp0_data            (rsp0_data),
        .rsp1_valid           (rsp1_valid),
        .rsp1_victim          (rsp1_victim),
        .d_valid              (d_valid),
        .flight_rsp           (flight_rsp),
        .rsp_free             (rsp_free),
        .entry_valid          (entry_valid),
        .entry_read_index     (entry_read_index),
        .entry_read_block     (entry_read_block),
        .entry_read_mask      (entry_read_mask),
        .entry_read_tags      (entry_read_tags),
        .entry_read_tag_valid (entry_read_tag_valid),
        .entry_release        (entry_release),
        .entry_release_index  (entry_release_index),
        .entry_release_block  (entry_release_block),
        .entry_release_mask   (entry_release_mask),
        .recall_q             (recall_q),
        .extra_ready          (extra_ready),
        .extra_line           (extra_line),
        .extra_tag            (extra_tag),
        .extra_take           (extra_take)
    );

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    reg line_event_q;
    reg request_event_q;
    reg snoop_event_q;
    reg put_event_q;
    reg error_event_q;

    always @(posedge core_clk) begin
        if (!rst_q) begin
            line_event_q    <= 1'b0;
            request_event_q <= 1'b0;
            snoop_event_q   <= 1'b0;
            put_event_q     <= 1'b0;
            error_event_q   <= 1'b0;
        end else begin
            line_event_q    <= take & head_has_data;
            request_event_q <= take & (head_op == OP_REQ_OWN);
            snoop_event_q   <= take & (head_op == OP_SNOOP);
            put_event_q     <= put_event;
            error_event_q   <= error_event;
        end
    end

    // The recall event is the staged victim response, a register already
    assign evt_line        = line_event_q;
    assign evt_request     = request_event_q;
    assign evt_snoop       = snoop_event_q;
    assign evt_recall      = recall_q;
    assign evt_put         = put_event_q;
    assign evt_proto_error = error_event_q;

    // Scan chains are stitched in layout
    assign scan_out = 4'd0;

endmodule
