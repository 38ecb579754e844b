// ============================================================================
// wcb_fifo.v  Flop-based synchronous FIFO
// ============================================================================

module wcb_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 16,
    parameter ABITS = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full
);

    localparam integer LAST = DEPTH - 1;

    wire [WIDTH-1:0] mem    [0:DEPTH-1];
    reg  [ABITS-1:0] wr_ptr;
    reg  [ABITS-1:0] rd_ptr;
    reg  [ABITS:0]   count;

    wire do_push = push & ~full;
    wire do_pop  = pop & ~empty;

    // Pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_ptr <= {ABITS{1'b0}};
            rd_ptr <= {ABITS{1'b0}};
            count  <= {(ABITS+1){1'b0}};
        end else begin
            if (do_push) begin
                wr_ptr <= (wr_ptr == LAST[ABITS-1:0]) ? {ABITS{1'b0}} : wr_ptr + 1'b1;
            end
            if (do_pop) begin
                rd_ptr <= (rd_ptr == LAST[ABITS-1:0]) ? {ABITS{1'b0}} : rd_ptr + 1'b1;
            end
            if (do_push & ~do_pop) begin
                count <= count + 1'b1;
            end else if (do_pop & ~do_push) begin
                count <= count - 1'b1;
            end
        end
    end

    // Storage, clock gated per entry
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            wcb_clock_gate u_cg (
                .clk     (clk),
                .enable  (do_push & (wr_ptr == i)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign mem[i] = entry;
        end
    endgenerate

    assign head  = mem[rd_ptr];
    assign empty = (count == {(ABITS+1){1'b0}});
    assign full  = (count == DEPTH[ABITS:0]);

endmodule
