// ==============================================================================
// icg_model.v  Behavioural clock gate for the four-state checks
// ==============================================================================

// The kit gives this cell only a state table, from which no Verilog model is
// written. The enable is latched while the clock is low.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (CLK == 1'b0) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
