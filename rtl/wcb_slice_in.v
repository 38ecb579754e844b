// ============================================================================
// wcb_slice_in.v  Slice input register, input queue and credits
// ============================================================================

module wcb_slice_in (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [58:0]  in_hdr,
    input  wire [511:0] in_data,
    output wire         in_credit,
    input  wire         clear_done,
    output wire         head_valid,
    output wire [1:0]   head_op,
    output wire [39:0]  head_addr,
    output wire [15:0]  head_tag,
    output wire         head_has_data,
    output wire [511:0] head_data,
    input  wire         take
);

    localparam OP_EVICT   = 2'd1;
    localparam OP_SNP_RSP = 2'd2;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg         arrival_valid;
    reg [58:0]  arrival_hdr;
    reg [511:0] arrival_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        arrival_hdr  <= in_hdr;
        arrival_data <= in_data;
    end

    // ------------------------------------------------------------------------
    // Input queue, four entries
    // ------------------------------------------------------------------------

    reg [1:0] q_wr_ptr;
    reg [1:0] q_rd_ptr;
    reg [2:0] q_count;

    wire q_empty = (q_count == 3'd0);
    wire q_pop   = take & ~q_empty;
    wire q_push  = arrival_valid & ~(take & q_empty);

    always @(posedge clk) begin
        if (!rst_n) begin
            q_wr_ptr <= 2'd0;
            q_rd_ptr <= 2'd0;
            q_count  <= 3'd0;
        end else begin
            if (q_push) begin
                q_wr_ptr <= q_wr_ptr + 2'd1;
            end
            if (q_pop) begin
                q_rd_ptr <= q_rd_ptr + 2'd1;
            end
            if (q_push & ~q_pop) begin
                q_count <= q_count + 3'd1;
            end else if (q_pop & ~q_push) begin
                q_count <= q_count - 3'd1;
            end
        end
    end

    wire [58:0]  q_hdr  [0:3];
    wire [511:0] q_data [0:3];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            wire         entry_clk;
            reg  [58:0]  hdr;
            reg  [511:0] data;

            wcb_clock_gate u_cg (
                .clk     (clk),
                .enable  (q_push & (q_wr_ptr == i)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                hdr  <= arrival_hdr;
                data <= arrival_data;
            end

            assign q_hdr[i]  = hdr;
            assign q_data[i] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Queue head, or the input register when the queue is empty
    // ------------------------------------------------------------------------

    wire [58:0] head_hdr = q_empty ? arrival_hdr : q_hdr[q_rd_ptr];

    assign head_valid    = arrival_valid | ~q_empty;
    assign head_data     = q_empty ? arrival_data : q_data[q_rd_ptr];
    assign head_addr     = head_hdr[39:0];
    assign head_tag      = head_hdr[55:40];
    assign head_op       = head_hdr[57:56];
    assign head_has_data = (head_op == OP_EVICT) | ((head_op == OP_SNP_RSP) & head_hdr[58]);

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------

    // Four credits go out once the directory clear has finished, then one
    // for every message taken from the queue or the input register.
    reg [2:0] init_count;
    reg       credit_q;

    wire init_pulse = clear_done & (init_count != 3'd4);

    always @(posedge clk) begin
        if (!rst_n) begin
            init_count <= 3'd0;
            credit_q   <= 1'b0;
        end else begin
            if (init_pulse) begin
                init_count <= init_count + 3'd1;
            end
            credit_q <= init_pulse | (take & head_valid);
        end
    end

    assign in_credit = credit_q;

endmodule
