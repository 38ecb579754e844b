// ============================================================================
// wcb_ingress.v  Host ingress port, credits and steering to slices
// ============================================================================

module wcb_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ing_valid,
    output wire         ing_ready,
    input  wire [63:0]  ing_hdr,
    input  wire [511:0] ing_data,
    output wire [7:0]   slice_in_valid,
    output wire [63:0]  slice_in_hdr,
    output wire [511:0] slice_in_data,
    input  wire [7:0]   slice_in_credit,
    input  wire         request_done,
    output wire         ready,
    output wire [3:0]   requests_outstanding,
    output wire         request_limit_error
);

    // ------------------------------------------------------------------------
    // Port register and skid buffer
    // ------------------------------------------------------------------------

    reg         ready_q;
    reg         port_valid;
    reg [7:0]   port_slice;
    reg [63:0]  port_hdr;
    reg [511:0] port_data;
    reg         skid_valid;
    reg [7:0]   skid_slice;
    reg [63:0]  skid_hdr;
    reg [511:0] skid_data;
    reg [7:0]   credit_available;
    reg         started;

    wire       handshake = ing_valid & ready_q;
    wire       advance = port_valid & (|(port_slice & credit_available));
    wire       port_load = ~port_valid | advance;
    wire       skid_valid_next = skid_valid ? ~port_load : (handshake & ~port_load);
    wire [7:0] ing_slice = 8'd1 << ing_hdr[4:2];
    wire [7:0] take = {8{advance}} & port_slice;

    // The data registers load whenever they may, without ing_valid in their
    // enable, to keep the 400 ps input budget off the wide fanout.
    always @(posedge clk) begin
        if (port_load) begin
            port_slice <= skid_valid ? skid_slice : ing_slice;
            port_hdr <= skid_valid ? skid_hdr : ing_hdr;
            port_data <= skid_valid ? skid_data : ing_data;
        end
        if (~skid_valid) begin
            skid_slice <= ing_slice;
            skid_hdr <= ing_hdr;
            skid_data <= ing_data;
        end
    end

    // ------------------------------------------------------------------------
    // Slice credits
    // ------------------------------------------------------------------------

    reg  [2:0] credit [0:7];
    wire [2:0] credit_next [0:7];
    wire [7:0] credit_full;
    wire       started_next = started | (&credit_full);

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_credit
            assign credit_next[s] = credit[s] + {2'b00, slice_in_credit[s]} - {2'b00, take[s]};
            assign credit_full[s] = credit[s] == 3'd4;

            always @(posedge clk) begin
                if (~rst_n) begin
                    credit[s] <= 3'd0;
                    credit_available[s] <= 1'b0;
                end else begin
                    credit[s] <= credit_next[s];
                    credit_available[s] <= credit_next[s] != 3'd0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Port control
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (~rst_n) begin
            ready_q <= 1'b0;
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            started <= 1'b0;
        end else begin
            ready_q <= started_next & ~skid_valid_next;
            if (port_load) begin
                port_valid <= skid_valid | handshake;
            end
            skid_valid <= skid_valid_next;
            started <= started_next;
        end
    end

    assign ing_ready = ready_q;
    assign ready = started;

    // ------------------------------------------------------------------------
    // Steering stage into the spine
    // ------------------------------------------------------------------------

    reg [7:0]   spine_valid;
    reg [63:0]  spine_hdr;
    reg [511:0] spine_data;

    always @(posedge clk) begin
        if (~rst_n) begin
            spine_valid <= 8'd0;
        end else begin
            spine_valid <= take;
        end
    end

    always @(posedge clk) begin
        if (port_valid) begin
            spine_hdr <= port_hdr;
            spine_data <= port_data;
        end
    end

    assign slice_in_valid = spine_valid;
    assign slice_in_hdr = spine_hdr;
    assign slice_in_data = spine_data;

    // ------------------------------------------------------------------------
    // Requests outstanding
    // ------------------------------------------------------------------------

    // Both events are registered here or in the response merge, so their
    // relative order is that of the two handshakes. The count is kept wider
    // than its STATUS field, so requests beyond the rule are still counted
    // exactly.
    reg       request_accept;
    reg [7:0] outstanding;
    reg       limit_error;

    wire ing_request = ing_hdr[57] == ing_hdr[56];

    always @(posedge clk) begin
        if (~rst_n) begin
            request_accept <= 1'b0;
            outstanding <= 8'd0;
            limit_error <= 1'b0;
        end else begin
            request_accept <= handshake & ing_request;
            limit_error <= request_accept & (outstanding[7:3] != 5'd0);
            if (request_accept & ~request_done & (outstanding != 8'd255)) begin
                outstanding <= outstanding + 8'd1;
            end else if (~request_accept & request_done & (outstanding != 8'd0)) begin
                outstanding <= outstanding - 8'd1;
            end
        end
    end

    assign requests_outstanding = (outstanding[7:4] != 4'd0) ? 4'd15 : outstanding[3:0];
    assign request_limit_error = limit_error;

endmodule
