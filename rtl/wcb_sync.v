// ============================================================================
// wcb_sync.v  Multi-stage synchronizer for one level signal
// ============================================================================

// No reset, because the register crossing relies on both sides following the
// other side's level through a reset of their own domain.
module wcb_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
