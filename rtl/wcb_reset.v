// ============================================================================
// wcb_reset.v  Reset synchronizers and core reset pipeline
// ============================================================================

module wcb_reset (
    input  wire       core_clk,
    input  wire       reg_clk,
    input  wire       core_rst_n,
    input  wire       reg_rst_n,
    output wire [3:0] column_rst_n,
    output wire       reg_sync_rst_n
);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire core_sync_rst_n;

    wcb_sync u_core_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_sync_rst_n)
    );

    wcb_sync u_reg_sync (
        .clk (reg_clk),
        .d   (reg_rst_n),
        .q   (reg_sync_rst_n)
    );

    // ------------------------------------------------------------------------
    // Core reset pipeline, one stage per column
    // ------------------------------------------------------------------------

    reg [3:0] stage_rst_n;

    always @(posedge core_clk) begin
        stage_rst_n <= {stage_rst_n[2:0], core_sync_rst_n};
    end

    assign column_rst_n = stage_rst_n;

endmodule
