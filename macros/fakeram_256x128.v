// ============================================================================
// fakeram_256x128.v  Plain behavioural model of the directory SRAM
// ============================================================================

// The kit's own model ORs each write into the old row, so this one is used in
// every simulation. A read during a write returns the old row, and the read
// port holds its last value while ce_in is low.
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
