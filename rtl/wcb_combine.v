// ============================================================================
// wcb_combine.v  Combining groups, drain choice and line data banks
// ============================================================================

module wcb_combine #(
    parameter COMBINE_GROUPS = 32
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      cfg_combine_en,
    input  wire [7:0]                cfg_age_limit,
    input  wire [39:0]               line_addr,
    input  wire                      line_evict,
    input  wire [15:0]               line_tag,
    input  wire [511:0]              line_data,
    output wire                      line_ready,
    input  wire                      line_take,
    output wire                      extra_add,
    output wire [4:0]                extra_add_group,
    output wire [1:0]                extra_add_line,
    output wire [15:0]               extra_add_tag,
    input  wire                      extra_full,
    input  wire [39:0]               lookup_addr,
    output wire [COMBINE_GROUPS-1:0] lookup_match,
    output wire                      lookup_stage,
    input  wire [COMBINE_GROUPS-1:0] force_drain,
    output wire                      drain_valid,
    output wire [4:0]                drain_group,
    input  wire                      drain_pop,
    input  wire [4:0]                group_read_index,
    output wire [37:0]               group_read_block,
    output wire [3:0]                group_read_mask,
    output wire [63:0]               group_read_tags,
    output wire [3:0]                group_read_tag_valid,
    input  wire                      transfer_valid,
    input  wire [4:0]                transfer_group,
    input  wire [3:0]                transfer_mask,
    input  wire                      group_free_valid,
    input  wire [4:0]                group_free_index,
    input  wire [4:0]                busy_group,
    output wire                      busy_pending,
    input  wire [1:0]                bank_read,
    input  wire [5:0]                bank_row0,
    input  wire [5:0]                bank_row1,
    output wire [511:0]              bank_data0,
    output wire [511:0]              bank_data1
);

    localparam NG = COMBINE_GROUPS;

    localparam ST_FREE   = 2'b00;
    localparam ST_OPEN   = 2'b01;
    localparam ST_CLOSED = 2'b10;

    genvar  g;

    wire [NG-1:0] one_group = {{(NG-1){1'b0}}, 1'b1};

    // ------------------------------------------------------------------------
    // Group table
    // ------------------------------------------------------------------------

    reg  [1:0]    state     [0:NG-1];
    reg  [3:0]    mask      [0:NG-1];
    reg  [3:0]    tag_valid [0:NG-1];
    reg  [7:0]    age       [0:NG-1];
    reg  [NG-1:0] force_q;
    reg  [NG-1:0] joinable;
    wire [37:0]   block     [0:NG-1];
    wire [63:0]   tags      [0:NG-1];

    // Only a group opened while combining is on takes further lines. Groups
    // opened with COMBINE_EN low drain at once, even if it rises before they
    // have closed, so that a line never matches two open groups of a block.

    // Combining stage: the line taken from the input stage waits here, with
    // its data already in a bank's pending register, until it joins or opens
    // a group. A line is taken only while this stage will move, so the input
    // never waits on the group match.
    reg        stage_valid;
    reg [39:0] stage_addr;
    reg        stage_evict;
    reg [15:0] stage_tag;
    reg        stage_slot;

    wire [3:0] stage_line = 4'b0001 << stage_addr[1:0];

    reg [NG-1:0] hit;
    reg [NG-1:0] is_free;
    reg [NG-1:0] is_open;

    always @(*) begin : match_groups
        integer i;

        for (i = 0; i < NG; i = i + 1) begin
            is_free[i] = (state[i] == ST_FREE);
            is_open[i] = (state[i] == ST_OPEN);
            hit[i]     = cfg_combine_en & is_open[i] & joinable[i] & (block[i] == stage_addr[39:2]);
        end
    end

    // An EVICT that joins a line which already holds an EVICT tag keeps its
    // data there, and its own tag goes to the race table so that both EVICTs
    // get their CMP. While that table is full the line waits, and the group
    // is made to drain so that the next write opens a new one.
    reg [NG-1:0] line_tagged;

    always @(*) begin : tagged_lines
        integer i;

        for (i = 0; i < NG; i = i + 1) begin
            line_tagged[i] = tag_valid[i][stage_addr[1:0]];
        end
    end

    wire          hit_any    = |hit;
    wire          free_any   = |is_free;
    wire          supersede  = stage_valid & stage_evict & |(hit & line_tagged);
    wire          stage_move = stage_valid & (hit_any | free_any) & ~(supersede & extra_full);
    wire [NG-1:0] alloc_oh   = is_free & ~(is_free - 1'b1);
    wire [NG-1:0] join_oh    = stage_move & hit_any ? hit : {NG{1'b0}};
    wire [NG-1:0] open_oh    = stage_move & ~hit_any ? alloc_oh : {NG{1'b0}};
    wire [NG-1:0] write_oh   = join_oh | open_oh;

    reg [4:0] write_index;

    always @(*) begin : encode_group
        integer i;

        write_index = 5'd0;
        for (i = 0; i < NG; i = i + 1) begin
            if (write_oh[i]) begin
                write_index = i[4:0];
            end
        end
    end

    // Bank write space, see the pending writes below
    wire [1:0] pend_ok;
    wire [1:0] pend_next_slot;

    assign line_ready      = pend_ok[line_addr[0]]
                           & (~stage_valid | (free_any & ~(extra_full & stage_evict)));
    assign extra_add       = stage_move & supersede;
    assign extra_add_group = write_index;
    assign extra_add_line  = stage_addr[1:0];
    assign extra_add_tag   = stage_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (line_take) begin
            stage_valid <= 1'b1;
        end else if (stage_move) begin
            stage_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (line_take) begin
            stage_addr  <= line_addr;
            stage_evict <= line_evict;
            stage_tag   <= line_tag;
            stage_slot  <= pend_next_slot[line_addr[0]];
        end
    end

    // ------------------------------------------------------------------------
    // Drain choice: one group closes per cycle
    // ------------------------------------------------------------------------

    wire [7:0] age_limit = (cfg_age_limit == 8'd0) ? 8'd1 : cfg_age_limit;

    reg          need_oldest;
    reg [NG-1:0] oldest_oh;
    reg [NG-1:0] close_next;
    reg [NG-1:0] close_cand;
    reg          any_closed;

    always @(*) begin : close_choice
        integer i;

        any_closed = 1'b0;
        for (i = 0; i < NG; i = i + 1) begin
            close_next[i] = is_open[i] & ((mask[i] == 4'hF)
                                        | (age[i] >= age_limit)
                                        | force_q[i]
                                        | ~cfg_combine_en
                                        | ~joinable[i]
                                        | (need_oldest & oldest_oh[i]));
            any_closed = any_closed | (state[i] == ST_CLOSED);
        end
    end

    // Candidates are registered and the first one still open closes. A group
    // that has only just qualified closes a cycle later, which changes no
    // outcome.
    always @(posedge clk) begin
        if (!rst_n) begin
            close_cand <= {NG{1'b0}};
        end else begin
            close_cand <= close_next;
        end
    end

    wire          drain_full;
    wire [NG-1:0] close_live = drain_full ? {NG{1'b0}} : close_cand & is_open;
    wire [NG-1:0] close_oh   = close_live & ~(close_live - 1'b1);

    reg [4:0] close_index;

    always @(*) begin : encode_close
        integer i;

        close_index = 5'd0;
        for (i = 0; i < NG; i = i + 1) begin
            if (close_oh[i]) begin
                close_index = i[4:0];
            end
        end
    end

    // A line that needs a group while none is free makes the oldest open
    // group close, unless a closed group is already on its way out. The
    // request lasts one cycle and is not repeated in the two cycles that the
    // close takes to show in the state, so one group closes for each line.
    reg need_oldest_last;

    wire need_group = stage_valid & ~hit_any & ~free_any & ~any_closed;

    always @(posedge clk) begin
        if (!rst_n) begin
            need_oldest      <= 1'b0;
            need_oldest_last <= 1'b0;
        end else begin
            need_oldest      <= need_group & ~need_oldest & ~need_oldest_last;
            need_oldest_last <= need_oldest;
        end
    end

    // Oldest open group: the largest age, found by a tree of comparisons in
    // one cycle. Ties go to the lower group number.
    localparam NT = 32;

    wire [2*NT-1:0]   node_valid;
    wire [16*NT-1:0]  node_age;
    wire [10*NT-1:0]  node_index;

    generate
        for (g = 0; g < NT; g = g + 1) begin : g_leaf
            if (g < NG) begin : g_used
                assign node_valid[NT+g]           = is_open[g];
                assign node_age[8*(NT+g) +: 8]    = age[g];
            end else begin : g_unused
                assign node_valid[NT+g]           = 1'b0;
                assign node_age[8*(NT+g) +: 8]    = 8'd0;
            end
            localparam [4:0] LEAF_INDEX = g;

            assign node_index[5*(NT+g) +: 5] = LEAF_INDEX;
        end

        for (g = 1; g < NT; g = g + 1) begin : g_node
            wire       left_valid  = node_valid[2*g];
            wire       right_valid = node_valid[2*g+1];
            wire [7:0] left_age    = node_age[8*(2*g) +: 8];
            wire [7:0] right_age   = node_age[8*(2*g+1) +: 8];
            wire       take_left   = left_valid & (~right_valid | (left_age >= right_age));

            assign node_valid[g]          = left_valid | right_valid;
            assign node_age[8*g +: 8]     = take_left ? left_age : right_age;
            assign node_index[5*g +: 5]   = take_left ? node_index[5*(2*g) +: 5] : node_index[5*(2*g+1) +: 5];
        end
    endgenerate

    assign node_valid[0]        = 1'b0;
    assign node_age[7:0]        = 8'd0;
    assign node_index[4:0]      = 5'd0;

    wire [NG-1:0] oldest_next = node_valid[1] ? (one_group << node_index[9:5]) : {NG{1'b0}};

    always @(posedge clk) begin
        if (!rst_n) begin
            oldest_oh <= {NG{1'b0}};
        end else begin
            oldest_oh <= oldest_next;
        end
    end

    // ------------------------------------------------------------------------
    // Group state updates
    // ------------------------------------------------------------------------

    wire [NG-1:0] transfer_oh   = transfer_valid ? (one_group << transfer_group) : {NG{1'b0}};
    wire [NG-1:0] group_free_oh = group_free_valid ? (one_group << group_free_index) : {NG{1'b0}};

    always @(posedge clk) begin : update_state
        integer i;

        if (!rst_n) begin
            for (i = 0; i < NG; i = i + 1) begin
                state[i] <= ST_FREE;
            end
            force_q  <= {NG{1'b0}};
            joinable <= {NG{1'b0}};
        end else begin
            for (i = 0; i < NG; i = i + 1) begin
                if (open_oh[i]) begin
                    state[i] <= ST_OPEN;
                end else if (close_oh[i]) begin
                    state[i] <= ST_CLOSED;
                end else if (group_free_oh[i]) begin
                    state[i] <= ST_FREE;
                end
            end
            force_q  <= (force_q | force_drain | (supersede ? hit : {NG{1'b0}})) & ~open_oh;
            joinable <= (joinable & ~open_oh) | (cfg_combine_en ? open_oh : {NG{1'b0}});
        end
    end

    always @(posedge clk) begin : update_mask
        integer i;

        for (i = 0; i < NG; i = i + 1) begin
            if (open_oh[i]) begin
                mask[i]      <= stage_line;
                tag_valid[i] <= stage_evict ? stage_line : 4'b0000;
            end else if (join_oh[i]) begin
                mask[i]      <= mask[i] | stage_line;
                tag_valid[i] <= tag_valid[i] | (stage_evict ? stage_line : 4'b0000);
            end else if (transfer_oh[i]) begin
                mask[i]      <= mask[i] & ~transfer_mask;
                tag_valid[i] <= tag_valid[i] & ~transfer_mask;
            end
        end
    end

    always @(posedge clk) begin : update_age
        integer i;

        for (i = 0; i < NG; i = i + 1) begin
            if (write_oh[i]) begin
                age[i] <= 8'd0;
            end else if (age[i] != 8'hFF) begin
                age[i] <= age[i] + 8'd1;
            end
        end
    end

    // Block address, clock gated per group, and EVICT tags, gated per line
    generate
        for (g = 0; g < NG; g = g + 1) begin : g_group
            wire        block_clk;
            reg  [37:0] block_q;
            wire [15:0] tag_q     [0:3];
            genvar      l;

            wcb_clock_gate u_cg (
                .clk     (clk),
                .enable  (open_oh[g]),
                .scan_en (scan_en),
                .gclk    (block_clk)
            );

            always @(posedge block_clk) begin
                block_q <= stage_addr[39:2];
            end

            for (l = 0; l < 4; l = l + 1) begin : g_line
                wire        tag_clk;
                reg  [15:0] tag_store;

                // An opening group ignores its old tag-valid bits, which are
                // random after power-up and can be left set by a core reset.
                wcb_clock_gate u_cg (
                    .clk     (clk),
                    .enable  (write_oh[g] & stage_line[l] & stage_evict & (open_oh[g] | ~tag_valid[g][l])),
                    .scan_en (scan_en),
                    .gclk    (tag_clk)
                );

                always @(posedge tag_clk) begin
                    tag_store <= stage_tag;
                end

                assign tag_q[l] = tag_store;
            end

            assign block[g] = block_q;
            assign tags[g]  = {tag_q[3], tag_q[2], tag_q[1], tag_q[0]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lookup port for the race table
    // ------------------------------------------------------------------------

    reg [NG-1:0] lookup_hit;

    always @(*) begin : lookup_groups
        integer i;

        for (i = 0; i < NG; i = i + 1) begin
            lookup_hit[i] = ~is_free[i] & (block[i] == lookup_addr[39:2]) & mask[i][lookup_addr[1:0]];
        end
    end

    assign lookup_match = lookup_hit;
    assign lookup_stage = stage_valid & (stage_addr == lookup_addr);

    // ------------------------------------------------------------------------
    // Drain queue and group read port for the put builder
    // ------------------------------------------------------------------------

    wire       drain_empty;

    wcb_fifo #(
        .WIDTH (5),
        .DEPTH (NG),
        .ABITS (5)
    ) u_drain (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (|close_oh),
        .push_data (close_index),
        .pop       (drain_pop),
        .head      (drain_group),
        .empty     (drain_empty),
        .full      (drain_full)
    );

    assign drain_valid = ~drain_empty;

    assign group_read_block     = block[group_read_index];
    assign group_read_mask      = mask[group_read_index];
    assign group_read_tags      = tags[group_read_index];
    assign group_read_tag_valid = tag_valid[group_read_index];

    // ------------------------------------------------------------------------
    // Data banks with two pending writes each
    // ------------------------------------------------------------------------

    // Put reads take the bank port first, because the egress fixes when each
    // beat leaves. A line therefore waits in one of its bank's two pending
    // registers until a cycle without a read. Its data is written there when
    // it is taken, and its row once the combining stage has found its group.
    wire [5:0] write_row = {write_index, stage_addr[1]};
    wire [1:0] busy_match;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_bank
            reg  [1:0]   pend_valid;
            reg  [1:0]   pend_placed;
            reg          pend_head;
            reg          pend_tail;
            wire [1:0]   pend_load;
            wire [1:0]   pend_place;
            wire [5:0]   pend_row    [0:1];
            wire [511:0] pend_data   [0:1];
            wire [255:0] rdata_lo;
            wire [255:0] rdata_hi;
            genvar       s;

            wire       push      = line_take & (line_addr[0] == g);
            wire       place     = stage_move & (stage_addr[0] == g);
            wire       rd        = bank_read[g];
            wire       wr        = ~rd & pend_valid[pend_head] & pend_placed[pend_head];
            wire [1:0] pend_done = wr ? (pend_head ? 2'b10 : 2'b01) : 2'b00;

            assign pend_load         = push ? (pend_tail ? 2'b10 : 2'b01) : 2'b00;
            assign pend_place        = place ? (stage_slot ? 2'b10 : 2'b01) : 2'b00;
            assign pend_ok[g]        = (pend_valid != 2'b11) | wr;
            assign pend_next_slot[g] = pend_tail;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pend_valid  <= 2'b00;
                    pend_placed <= 2'b00;
                    pend_head   <= 1'b0;
                    pend_tail   <= 1'b0;
                end else begin
                    pend_valid  <= (pend_valid & ~pend_done) | pend_load;
                    pend_placed <= (pend_placed & ~pend_done) | pend_place;
                    if (wr) begin
                        pend_head <= ~pend_head;
                    end
                    if (push) begin
                        pend_tail <= ~pend_tail;
                    end
                end
            end

            for (s = 0; s < 2; s = s + 1) begin : g_slot
                wire         slot_clk;
                reg  [5:0]   row_q;
                reg  [511:0] data_q;

                wcb_clock_gate u_cg (
                    .clk     (clk),
                    .enable  (pend_load[s]),
                    .scan_en (scan_en),
                    .gclk    (slot_clk)
                );

                always @(posedge slot_clk) begin
                    data_q <= line_data;
                end

                always @(posedge clk) begin
                    if (pend_place[s]) begin
                        row_q <= write_row;
                    end
                end

                assign pend_row[s]  = row_q;
                assign pend_data[s] = data_q;
            end

            assign busy_match[g] = (pend_placed[0] & (pend_row[0][5:1] == busy_group))
                                 | (pend_placed[1] & (pend_row[1][5:1] == busy_group));

            wire [5:0]   row   = rd ? (g == 0 ? bank_row0 : bank_row1) : pend_row[pend_head];
            wire [511:0] wdata = pend_data[pend_head];

            wcb_sram_data u_lo (
                .clk   (clk),
                .ce    (rd | wr),
                .we    (wr),
                .addr  (row),
                .wdata (wdata[255:0]),
                .rdata (rdata_lo)
            );

            wcb_sram_data u_hi (
                .clk   (clk),
                .ce    (rd | wr),
                .we    (wr),
                .addr  (row),
                .wdata (wdata[511:256]),
                .rdata (rdata_hi)
            );

            if (g == 0) begin : g_out0
                assign bank_data0 = {rdata_hi, rdata_lo};
            end else begin : g_out1
                assign bank_data1 = {rdata_hi, rdata_lo};
            end
        end
    endgenerate

    assign busy_pending = |busy_match;

endmodule
