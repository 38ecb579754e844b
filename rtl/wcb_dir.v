// ============================================================================
// wcb_dir.v  Ownership directory, work queue and lookup pipeline
// ============================================================================

// Directory row (one per set, 128 bits):
//   [30:0]    way 0  {tag[28:0], state[1:0]}
//   [61:31]   way 1
//   [92:62]   way 2
//   [123:93]  way 3
//   [126:124] tree pseudo-LRU {right pair, left pair, root}
//   [127]     unused, written 0
// State 00 invalid, 01 owned, 10 owned with its GRANT held.
module wcb_dir (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [2:0]  slice_id,
    input  wire        in_valid,
    input  wire        in_nodata_ready,
    input  wire [1:0]  in_op,
    input  wire [39:0] in_addr,
    input  wire [15:0] in_tag,
    output wire        in_space,
    input  wire        replay_valid,
    input  wire [2:0]  replay_index,
    input  wire [2:0]  replay_op,
    input  wire [39:0] replay_addr,
    input  wire [15:0] replay_tag,
    output wire        replay_take,
    input  wire [3:0]  park_free,
    input  wire [3:0]  rsp_free,
    output wire [2:0]  flight_rsp,
    output wire        l_park_need,
    output reg  [39:0] l_addr,
    output reg         d_valid,
    output reg  [2:0]  d_op,
    output reg  [39:0] d_addr,
    output reg  [15:0] d_tag,
    output reg         d_replay,
    output reg  [2:0]  d_replay_index,
    output wire        d_hit,
    output wire        d_hit_held,
    output wire        d_full,
    output wire        d_victim_ok,
    output wire [39:0] d_victim_addr,
    output reg         d_same_line_prev,
    output wire        d_prev_victim,
    input  wire        update_insert,
    input  wire        update_insert_held,
    input  wire        update_remove,
    input  wire        update_mark_owned,
    input  wire        update_mark_held,
    output reg         clear_done
);

    localparam OP_REQ_OWN = 3'd0;
    localparam OP_EVICT   = 3'd1;
    localparam OP_SNOOP   = 3'd3;

    // ------------------------------------------------------------------------
    // Work queue, sixteen entries
    // ------------------------------------------------------------------------

    reg         l_valid;
    reg  [2:0]  l_op;
    reg         l_replay;
    reg  [2:0]  l_replay_index;
    wire [57:0] q_head;
    wire        q_empty;
    wire        q_full;
    wire        q_push;
    wire        q_pop;

    wcb_fifo #(
        .WIDTH (58),
        .DEPTH (16),
        .ABITS (4)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (q_push),
        .push_data ({in_op, in_tag, in_addr}),
        .pop       (q_pop),
        .head      (q_head),
        .empty     (q_empty),
        .full      (q_full)
    );

    assign in_space = ~q_full;

    // ------------------------------------------------------------------------
    // Launch: one read in every cycle that has no write
    // ------------------------------------------------------------------------

    // Responses are reserved at launch for every operation still in the
    // pipeline, so a decision never waits for space, and one slot stays spare
    // for the completion generator. A new request also reserves a parking
    // entry. A SNP_RSP does not: the forwarded SNOOP that it may complete is
    // itself one of the 8 requests outstanding and holds no parking entry
    // while its snoop entry is open, so an entry is free for its held CMP.
    function [1:0] rsp_need;
        input [2:0] op;
        begin
            case (op)
                OP_REQ_OWN: rsp_need = 2'd2;
                OP_EVICT:   rsp_need = 2'd0;
                default:    rsp_need = 2'd1;
            endcase
        end
    endfunction

    function park_need;
        input [2:0] op;
        input       replay;
        begin
            park_need = ~replay & ((op == OP_REQ_OWN) | (op == OP_SNOOP));
        end
    endfunction

    assign flight_rsp  = (l_valid ? {1'b0, rsp_need(l_op)} : 3'd0)
                       + (d_valid ? {1'b0, rsp_need(d_op)} : 3'd0);
    assign l_park_need = l_valid & park_need(l_op, l_replay);

    wire [1:0] flight_park = {1'b0, l_park_need}
                           + {1'b0, d_valid & park_need(d_op, d_replay)};

    wire [2:0] queue_op = {1'b0, q_head[57:56]};
    wire [2:0] input_op = {1'b0, in_op};

    wire rsp_ok_replay = ({1'b0, rsp_free} >= 5'd1 + {2'b0, flight_rsp} + {3'b0, rsp_need(replay_op)});
    wire rsp_ok_queue  = ({1'b0, rsp_free} >= 5'd1 + {2'b0, flight_rsp} + {3'b0, rsp_need(queue_op)});
    wire rsp_ok_input  = ({1'b0, rsp_free} >= 5'd1 + {2'b0, flight_rsp} + {3'b0, rsp_need(input_op)});
    wire park_ok       = ({1'b0, park_free} >= 5'd1 + {3'b0, flight_park});
    wire park_ok_queue = ~park_need(queue_op, 1'b0) | park_ok;
    wire park_ok_input = ~park_need(input_op, 1'b0) | park_ok;

    wire can_read      = clear_done & ~d_valid;
    wire launch_replay = can_read & replay_valid & rsp_ok_replay;
    wire launch_queue  = can_read & ~replay_valid & ~q_empty & rsp_ok_queue & park_ok_queue;
    wire launch_input  = can_read & ~replay_valid & q_empty & in_nodata_ready & rsp_ok_input & park_ok_input;
    wire launch        = launch_replay | launch_queue | launch_input;

    assign replay_take = launch_replay;
    assign q_pop       = launch_queue;
    assign q_push      = in_valid & ~launch_input;

    reg [2:0]  launch_op;
    reg [39:0] launch_addr;
    reg [15:0] launch_tag;

    always @(*) begin
        if (replay_valid) begin
            launch_op   = replay_op;
            launch_addr = replay_addr;
            launch_tag  = replay_tag;
        end else if (!q_empty) begin
            launch_op   = queue_op;
            launch_addr = q_head[39:0];
            launch_tag  = q_head[55:40];
        end else begin
            launch_op   = input_op;
            launch_addr = in_addr;
            launch_tag  = in_tag;
        end
    end

    wire [7:0] launch_set = {launch_addr[10:5], launch_addr[1:0]};

    // ------------------------------------------------------------------------
    // Lookup stage
    // ------------------------------------------------------------------------

    reg [15:0] l_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            l_valid <= 1'b0;
        end else begin
            l_valid <= launch;
        end
    end

    // Stage payloads load every cycle and are read only under their valid
    always @(posedge clk) begin
        l_op           <= launch_op;
        l_addr         <= launch_addr;
        l_tag          <= launch_tag;
        l_replay       <= launch_replay;
        l_replay_index <= replay_index;
    end

    // Bit 127 of the row is written 0 and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] sram_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0] l_set = {l_addr[10:5], l_addr[1:0]};
    wire [7:0] d_set = {d_addr[10:5], d_addr[1:0]};

    wire [3:0] l_match;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_cmp
            assign l_match[w] = (sram_rdata[31*w+30:31*w+2] == l_addr[39:11])
                              & (sram_rdata[31*w+1:31*w] != 2'b00);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Decision stage
    // ------------------------------------------------------------------------

    reg [3:0]   d_match;
    reg [126:0] d_row;
    reg         d_same_set_prev;

    always @(posedge clk) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= l_valid;
        end
    end

    always @(posedge clk) begin
        d_op             <= l_op;
        d_addr           <= l_addr;
        d_tag            <= l_tag;
        d_replay         <= l_replay;
        d_replay_index   <= l_replay_index;
        d_match          <= l_match;
        d_row            <= sram_rdata[126:0];
        d_same_set_prev  <= d_valid & (l_set == d_set);
        d_same_line_prev <= d_valid & (l_addr == d_addr);
    end

    // Row written by the previous operation, for a same-set neighbour
    reg [126:0] prev_row;
    reg [3:0]   prev_insert_way;
    reg [3:0]   prev_remove_way;
    reg         prev_recalled;

    // Same-set bypass. The previous operation read the same set one cycle
    // earlier and wrote it back on the edge that brought this one here, so
    // this read returned the old row. Take the written row instead, and
    // correct the way matches for the one way that it changed.
    wire [126:0] row = d_same_set_prev ? prev_row : d_row;

    wire [3:0] match;
    wire [3:0] way_valid;
    wire [3:0] way_held;

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_way
            assign match[w] = (d_same_set_prev & prev_insert_way[w]) ? d_same_line_prev
                            : (d_same_set_prev & prev_remove_way[w]) ? 1'b0
                            : d_match[w];
            assign way_valid[w] = (row[31*w+1:31*w] != 2'b00);
            assign way_held[w]  = (row[31*w+1:31*w] == 2'b10);
        end
    endgenerate

    assign d_hit         = |match;
    assign d_hit_held    = |(match & way_held);
    assign d_full        = &way_valid;
    assign d_prev_victim = d_same_set_prev & prev_recalled & |(d_match & prev_insert_way);

    wire [1:0] hit_way     = match[3] ? 2'd3 : match[2] ? 2'd2 : match[1] ? 2'd1 : 2'd0;
    wire [1:0] invalid_way = ~way_valid[0] ? 2'd0 : ~way_valid[1] ? 2'd1 : ~way_valid[2] ? 2'd2 : 2'd3;

    // Victim by tree pseudo-LRU. A victim whose GRANT is held has an open
    // transaction, so the request parks rather than recall it.
    wire [2:0] lru        = row[126:124];
    wire [1:0] victim_way = lru[0] ? {1'b1, lru[2]} : {1'b0, lru[1]};

    assign d_victim_ok = ~way_held[victim_way];

    reg [28:0] victim_tag;

    always @(*) begin
        case (victim_way)
            2'd0:    victim_tag = row[30:2];
            2'd1:    victim_tag = row[61:33];
            2'd2:    victim_tag = row[92:64];
            default: victim_tag = row[123:95];
        endcase
    end

    assign d_victim_addr = {victim_tag, d_set[7:2], slice_id, d_set[1:0]};

    // Row update
    wire [1:0] insert_way   = d_full ? victim_way : invalid_way;
    wire [1:0] target_way   = update_insert ? insert_way : hit_way;
    wire [1:0] insert_state = update_insert_held ? 2'b10 : 2'b01;

    reg [126:0] new_row;
    reg [2:0]   new_lru;

    always @(*) begin : lru_update
        new_lru = lru;
        if (update_insert) begin
            if (insert_way[1]) begin
                new_lru[0] = 1'b0;
                new_lru[2] = ~insert_way[0];
            end else begin
                new_lru[0] = 1'b1;
                new_lru[1] = ~insert_way[0];
            end
        end
    end

    always @(*) begin : row_update
        integer k;

        new_row = row;
        for (k = 0; k < 4; k = k + 1) begin
            if (target_way == k[1:0]) begin
                if (update_insert) begin
                    new_row[31*k+30 -: 29] = d_addr[39:11];
                    new_row[31*k+1  -: 2]  = insert_state;
                end else if (update_remove) begin
                    new_row[31*k+1  -: 2]  = 2'b00;
                end else if (update_mark_owned) begin
                    new_row[31*k+1  -: 2]  = 2'b01;
                end else if (update_mark_held) begin
                    new_row[31*k+1  -: 2]  = 2'b10;
                end
            end
        end
        new_row[126:124] = new_lru;
    end

    // Read by the next operation only when it was read right behind this one
    always @(posedge clk) begin
        prev_row        <= new_row;
        prev_insert_way <= update_insert ? (4'b0001 << insert_way) : 4'b0000;
        prev_remove_way <= update_remove ? (4'b0001 << hit_way) : 4'b0000;
        prev_recalled   <= update_insert & d_full;
    end

    // ------------------------------------------------------------------------
    // Clear after reset
    // ------------------------------------------------------------------------

    reg [7:0] clear_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_set  <= 8'd0;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            clear_set <= clear_set + 8'd1;
            if (clear_set == 8'd255) begin
                clear_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Directory SRAM
    // ------------------------------------------------------------------------

    wire         sram_we    = ~clear_done | d_valid;
    wire         sram_ce    = sram_we | launch;
    wire [7:0]   sram_addr  = ~clear_done ? clear_set : d_valid ? d_set : launch_set;
    wire [127:0] sram_wdata = clear_done ? {1'b0, new_row} : 128'd0;

    wcb_sram_dir u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
    );

endmodule
