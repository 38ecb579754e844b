// ============================================================================
// wcb_slice_rsp.v  Response queue, completions and slot output
// ============================================================================

module wcb_slice_rsp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [2:0]  slice_id,
    input  wire        rsp_credit,
    output wire        rsp_valid,
    output wire [95:0] rsp_data,
    input  wire        cmp_valid,
    input  wire [3:0]  cmp_entry,
    input  wire        rsp0_valid,
    input  wire [58:0] rsp0_data,
    input  wire        rsp1_valid,
    input  wire [28:0] rsp1_victim,
    input  wire        d_valid,
    input  wire [2:0]  flight_rsp,
    output wire [3:0]  rsp_free,
    input  wire [15:0] entry_valid,
    output wire [3:0]  entry_read_index,
    input  wire [37:0] entry_read_block,
    input  wire [3:0]  entry_read_mask,
    input  wire [63:0] entry_read_tags,
    input  wire [3:0]  entry_read_tag_valid,
    output wire        entry_release,
    output wire [3:0]  entry_release_index,
    output wire [37:0] entry_release_block,
    output wire [3:0]  entry_release_mask,
    output wire        recall_q,
    input  wire        extra_ready,
    input  wire [1:0]  extra_line,
    input  wire [15:0] extra_tag,
    output wire        extra_take
);

    localparam RSP_SNOOP = 2'd1;
    localparam RSP_CMP   = 2'd2;

    reg stage0_valid;
    reg stage1_valid;

    // ------------------------------------------------------------------------
    // Completion port and queue
    // ------------------------------------------------------------------------

    reg        cmp_valid_q;
    reg [3:0]  cmp_entry_q;
    reg [15:0] completed;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmp_valid_q <= 1'b0;
        end else begin
            cmp_valid_q <= cmp_valid;
        end
    end

    always @(posedge clk) begin
        cmp_entry_q <= cmp_entry;
    end

    // A completion counts once, and only for an entry that holds a put
    reg       cmp_accept;
    reg [3:0] cmp_entry_accepted;

    wire cmp_ok = cmp_valid_q & entry_valid[cmp_entry_q] & ~completed[cmp_entry_q];

    always @(posedge clk) begin
        if (!rst_n) begin
            cmp_accept <= 1'b0;
        end else begin
            cmp_accept <= cmp_ok;
        end
    end

    always @(posedge clk) begin
        cmp_entry_accepted <= cmp_entry_q;
    end

    wire [3:0] cmp_queue_head;
    wire       cmp_queue_empty;
    wire       cmp_queue_full;
    wire       cmp_queue_pop;

    wcb_fifo #(
        .WIDTH (4),
        .DEPTH (16),
        .ABITS (4)
    ) u_cmp_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (cmp_accept & ~cmp_queue_full),
        .push_data (cmp_entry_accepted),
        .pop       (cmp_queue_pop),
        .head      (cmp_queue_head),
        .empty     (cmp_queue_empty),
        .full      (cmp_queue_full)
    );

    // ------------------------------------------------------------------------
    // CMP kind 0 generator, one response per EVICT line of a completed put
    // ------------------------------------------------------------------------

    reg        gen_active;
    reg [3:0]  gen_entry;
    reg [37:0] gen_block;
    reg [3:0]  gen_mask;
    reg [3:0]  gen_left;
    reg [63:0] gen_tags;

    // The lines' own tags go first, then any superseded tag of the entry
    wire gen_own  = (gen_left != 4'b0000);
    wire gen_load = ~gen_active & ~cmp_queue_empty;
    wire gen_done = gen_active & ~gen_own & ~extra_ready;

    assign cmp_queue_pop    = gen_load;
    assign entry_read_index = cmp_queue_head;

    wire [1:0] gen_line = gen_left[0] ? 2'd0 : gen_left[1] ? 2'd1 : gen_left[2] ? 2'd2 : 2'd3;
    wire [3:0] gen_bit  = 4'b0001 << gen_line;

    reg [15:0] gen_tag;

    always @(*) begin
        case (gen_line)
            2'd0:    gen_tag = gen_tags[15:0];
            2'd1:    gen_tag = gen_tags[31:16];
            2'd2:    gen_tag = gen_tags[47:32];
            default: gen_tag = gen_tags[63:48];
        endcase
    end

    // The generator writes only in a cycle with no decision, and leaves room
    // for everything that the directory pipeline has reserved.
    wire       gen_write = gen_active & (gen_own | extra_ready) & ~d_valid & ~stage0_valid & ~stage1_valid
                        & ({1'b0, rsp_free} >= 5'd3 + {2'b0, flight_rsp});

    assign extra_take = gen_write & ~gen_own;

    always @(posedge clk) begin
        if (!rst_n) begin
            gen_active <= 1'b0;
            completed  <= 16'd0;
        end else begin
            if (gen_load) begin
                gen_active <= 1'b1;
            end else if (gen_done) begin
                gen_active <= 1'b0;
            end
            completed <= (completed | (cmp_ok ? (16'd1 << cmp_entry_q) : 16'd0))
                       & ~(gen_done ? (16'd1 << gen_entry) : 16'd0);
        end
    end

    always @(posedge clk) begin
        if (gen_load) begin
            gen_entry <= cmp_queue_head;
            gen_block <= entry_read_block;
            gen_mask  <= entry_read_mask;
            gen_left  <= entry_read_tag_valid;
            gen_tags  <= entry_read_tags;
        end else if (gen_write) begin
            gen_left <= gen_left & ~gen_bit;
        end
    end

    assign entry_release       = gen_done;
    assign entry_release_index = gen_entry;
    assign entry_release_block = gen_block;
    assign entry_release_mask  = gen_mask;

    wire [58:0] gen_rsp = gen_own ? {1'b0, RSP_CMP, gen_tag, gen_block, gen_line}
                                : {1'b0, RSP_CMP, extra_tag, gen_block, extra_line};

    // ------------------------------------------------------------------------
    // Response queue, eight entries
    // ------------------------------------------------------------------------

    // A decision's first response goes straight to the output register when
    // a slot is there and nothing waits. Otherwise both responses are staged
    // for a cycle and then queued, so the queue's write side never waits on
    // the decision logic.
    reg         credit_q;
    reg  [57:0] stage0_data;
    reg  [28:0] stage1_victim;
    reg  [2:0]  q_write;
    reg  [2:0]  q_read;
    reg  [3:0]  q_used;
    wire [58:0] q_mem         [0:7];

    wire q_empty    = (q_used == 4'd0);
    wire q_pop      = credit_q & ~q_empty;
    wire out_stage0 = credit_q & q_empty & stage0_valid;
    wire out_stage1 = credit_q & q_empty & ~stage0_valid & stage1_valid;
    wire direct     = credit_q & q_empty & ~stage0_valid & ~stage1_valid & rsp0_valid;
    wire enq0       = stage0_valid & ~out_stage0;
    wire enq1       = stage1_valid & ~out_stage1;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
        end else begin
            stage0_valid <= rsp0_valid & ~direct;
            stage1_valid <= rsp1_valid;
        end
    end

    always @(posedge clk) begin
        stage0_data   <= rsp0_data[57:0];
        stage1_victim <= rsp1_victim;
    end

    // A first response has its kind equal to bit 1 of its type (GRANT and
    // SNOOP kind 0, CMP kind 1). A victim recall goes with the GRANT staged
    // beside it and shares its tag and set, so only the victim's tag is kept.
    wire [58:0] stage0_full = {stage0_data[57], stage0_data};
    wire [58:0] stage1_data = {1'b1, RSP_SNOOP, stage0_data[55:40], stage1_victim, stage0_data[10:0]};

    wire        first_valid  = enq0 | enq1 | gen_write;
    wire [58:0] first_data   = enq0 ? stage0_full : enq1 ? stage1_data : gen_rsp;
    wire        second_valid = enq0 & enq1;
    wire [2:0]  q_write_next = q_write + 3'd1;
    wire [1:0]  q_writes     = {1'b0, first_valid} + {1'b0, second_valid};

    always @(posedge clk) begin
        if (!rst_n) begin
            q_write <= 3'd0;
            q_read  <= 3'd0;
            q_used  <= 4'd0;
        end else begin
            q_write <= q_write + {1'b0, q_writes};
            q_read  <= q_read + {2'b0, q_pop};
            q_used  <= q_used + {2'b0, q_writes} - {3'b0, q_pop};
        end
    end

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire        entry_clk;
            wire first_here  = first_valid & (q_write == e);
            wire second_here = second_valid & (q_write_next == e);
            reg  [58:0] entry;

            wcb_clock_gate u_cg (
                .clk     (clk),
                .enable  (first_here | second_here),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= first_here ? first_data : stage1_data;
            end

            assign q_mem[e] = entry;
        end
    endgenerate

    assign recall_q = stage1_valid;
    assign rsp_free = 4'd8 - q_used - {3'd0, stage0_valid} - {3'd0, stage1_valid};

    // ------------------------------------------------------------------------
    // Slot output: a slot offered in cycle c is used in cycle c+2
    // ------------------------------------------------------------------------

    reg        rsp_valid_q;
    reg [61:0] rsp_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q    <= 1'b0;
            rsp_valid_q <= 1'b0;
            rsp_data_q  <= 62'd0;
        end else begin
            credit_q    <= rsp_credit;
            rsp_valid_q <= q_pop | out_stage0 | out_stage1 | direct;
            if (q_pop) begin
                rsp_data_q <= {slice_id, q_mem[q_read]};
            end else if (out_stage0) begin
                rsp_data_q <= {slice_id, stage0_full};
            end else if (out_stage1) begin
                rsp_data_q <= {slice_id, stage1_data};
            end else if (direct) begin
                rsp_data_q <= {slice_id, rsp0_data};
            end else begin
                rsp_data_q <= 62'd0;
            end
        end
    end

    assign rsp_valid = rsp_valid_q;
    assign rsp_data  = {34'd0, rsp_data_q};

endmodule
