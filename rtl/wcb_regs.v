// ============================================================================
// wcb_regs.v  Control, status and event counter registers
// ============================================================================

module wcb_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        access_valid,
    input  wire        access_write,
    input  wire [15:0] access_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] access_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0] access_rdata,
    input  wire        status_ready,
    input  wire [7:0]  status_credits,
    input  wire [3:0]  status_outstanding,
    input  wire        request_limit_error,
    input  wire [7:0]  evt_line,
    input  wire [7:0]  evt_request,
    input  wire [7:0]  evt_snoop,
    input  wire [7:0]  evt_recall,
    input  wire [7:0]  evt_put,
    input  wire [7:0]  evt_proto_error,
    output wire        cfg_combine_en,
    output wire [7:0]  cfg_age_limit
);

    localparam [31:0] ID_VALUE = 32'h5743_0100;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire in_map = (access_addr[15:9] == 7'd0) & (access_addr[1:0] == 2'd0);
    wire in_low = in_map & ~access_addr[8] & (access_addr[7:5] == 3'd0);
    wire in_slice = in_map & access_addr[8];
    wire write = access_valid & access_write;
    wire write_control = write & in_low & (access_addr[4:2] == 3'd1);
    wire write_clear = write & in_low & (access_addr[4:2] == 3'd4) & access_wdata[0];

    // ------------------------------------------------------------------------
    // CONTROL
    // ------------------------------------------------------------------------

    reg       combine_en;
    reg [7:0] age_limit;

    always @(posedge clk) begin
        if (~rst_n) begin
            combine_en <= 1'b1;
            age_limit <= 8'h20;
        end else if (write_control) begin
            combine_en <= access_wdata[0];
            age_limit <= access_wdata[15:8];
        end
    end

    assign cfg_combine_en = combine_en;
    assign cfg_age_limit = age_limit;

    // ------------------------------------------------------------------------
    // Event and status inputs
    // ------------------------------------------------------------------------

    reg [47:0] event_q;
    reg        limit_error_q;
    reg        clear_q;
    reg [7:0]  credits_q;

    // Event k of slice s is bit 6*s + k, the order of the counter map.
    wire [47:0] event_in;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_event
            assign event_in[6*s +: 6] = {evt_proto_error[s], evt_put[s], evt_recall[s], evt_snoop[s], evt_request[s], evt_line[s]};
        end
    endgenerate

    always @(posedge clk) begin
        if (~rst_n) begin
            event_q <= 48'd0;
            limit_error_q <= 1'b0;
            clear_q <= 1'b0;
        end else begin
            event_q <= event_in;
            limit_error_q <= request_limit_error;
            clear_q <= write_clear;
        end
    end

    always @(posedge clk) begin
        credits_q <= status_credits;
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire [31:0] limit_errors;
    wire [31:0] slice_word [0:63];

    wcb_top_counter u_limit_errors (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .count   (limit_error_q),
        .clear   (clear_q),
        .value   (limit_errors)
    );

    genvar k;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice
            for (k = 0; k < 8; k = k + 1) begin : g_counter
                if (k < 6) begin : g_used
                    wcb_top_counter u_counter (
                        .clk     (clk),
                        .rst_n   (rst_n),
                        .scan_en (scan_en),
                        .count   (event_q[6*s+k]),
                        .clear   (clear_q),
                        .value   (slice_word[8*s+k])
                    );
                end else begin : g_unused
                    assign slice_word[8*s+k] = 32'd0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read select
    // ------------------------------------------------------------------------

    reg [31:0] low_word;

    always @(*) begin
        case (access_addr[4:2])
            3'd0:    low_word = ID_VALUE;
            3'd1:    low_word = {16'd0, age_limit, 7'd0, combine_en};
            3'd2:    low_word = {12'd0, status_outstanding, 4'd0, credits_q, 3'd0, status_ready};
            3'd3:    low_word = limit_errors;
            default: low_word = 32'd0;
        endcase
    end

    assign access_rdata = in_slice ? slice_word[access_addr[7:2]] : (in_low ? low_word : 32'd0);

endmodule
