// ============================================================================
// wcb_top_counter.v  Wrapping 32-bit event counter behind a clock gate
// ============================================================================

module wcb_top_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        count,
    input  wire        clear,
    output wire [31:0] value
);

    wire       counter_clk;
    reg [31:0] counter;

    wcb_clock_gate u_gate (
        .clk     (clk),
        .enable  (count | clear | ~rst_n),
        .scan_en (scan_en),
        .gclk    (counter_clk)
    );

    always @(posedge counter_clk) begin
        if (~rst_n | clear) begin
            counter <= 32'd0;
        end else begin
            counter <= counter + 32'd1;
        end
    end

    assign value = counter;

endmodule
