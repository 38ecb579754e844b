// ============================================================================
// wcb_reg_port.v  Register port handshake and clock crossing
// ============================================================================

module wcb_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        access_valid,
    output wire        access_write,
    output wire [15:0] access_addr,
    output wire [31:0] access_wdata,
    input  wire [31:0] access_rdata
);

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------

    reg        request_level;
    reg        ack_q;
    reg [31:0] rdata_q;
    reg        held_write;
    reg [15:0] held_addr;
    reg [31:0] held_wdata;
    reg        core_ack_level;
    reg [31:0] core_rdata;
    wire       core_ack_sync;

    wcb_sync u_ack_sync (
        .clk (reg_clk),
        .d   (core_ack_level),
        .q   (core_ack_sync)
    );

    // A new request is passed only once the core acknowledge is low, so a
    // request dropped by a register reset leaves no phantom access behind.
    // The acknowledge is raised only while reg_req is still high, because the
    // synchronized reset lags a reset that falls together with the request.
    wire start = reg_req & ~request_level & ~ack_q & ~core_ack_sync;

    always @(posedge reg_clk) begin
        if (~reg_rst_n) begin
            request_level <= 1'b0;
            ack_q <= 1'b0;
            rdata_q <= 32'd0;
        end else if (start) begin
            request_level <= 1'b1;
        end else if (request_level & core_ack_sync) begin
            request_level <= 1'b0;
            ack_q <= reg_req;
            rdata_q <= reg_req ? core_rdata : 32'd0;
        end else if (ack_q & ~reg_req) begin
            ack_q <= 1'b0;
            rdata_q <= 32'd0;
        end
    end

    always @(posedge reg_clk) begin
        if (start) begin
            held_write <= reg_we;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    assign reg_ack = ack_q;
    assign reg_rdata = rdata_q;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    wire request_sync;

    wcb_sync u_request_sync (
        .clk (core_clk),
        .d   (request_level),
        .q   (request_sync)
    );

    // The acknowledge and read data follow the request alone and are not
    // cleared by the core reset, so an acknowledged access completes with
    // its data. A request seen during a core reset waits for its end.
    wire perform = request_sync & ~core_ack_level & core_rst_n;

    always @(posedge core_clk) begin
        core_ack_level <= request_sync & (core_ack_level | core_rst_n);
        if (perform) begin
            core_rdata <= held_write ? 32'd0 : access_rdata;
        end
    end

    assign access_valid = perform;
    assign access_write = held_write;
    assign access_addr = held_addr;
    assign access_wdata = held_wdata;

endmodule
