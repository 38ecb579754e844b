// ============================================================================
// wcb_rsp_merge.v  Host response merge from the slices
// ============================================================================

module wcb_rsp_merge (
    input  wire         clk,
    input  wire [3:0]   column_rst_n,
    input  wire         scan_en,
    output wire         hrsp_valid,
    input  wire         hrsp_ready,
    output wire [95:0]  hrsp_data,
    input  wire [7:0]   slice_rsp_valid,
    input  wire [767:0] slice_rsp_data,
    output wire [7:0]   slice_rsp_credit,
    output wire         request_done
);

    wire west_rst_n = column_rst_n[0];

    // ------------------------------------------------------------------------
    // Column merge registers
    // ------------------------------------------------------------------------

    reg [3:0]  merge_valid;
    reg [95:0] merge_data [0:3];

    // Slots alternate between the two slices of a column, so at most one of
    // them is valid and the data can be AND-OR merged.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_column
            wire [95:0] north = {96{slice_rsp_valid[2*k]}} & slice_rsp_data[192*k +: 96];
            wire [95:0] south = {96{slice_rsp_valid[2*k+1]}} & slice_rsp_data[192*k+96 +: 96];

            always @(posedge clk) begin
                if (~column_rst_n[k]) begin
                    merge_valid[k] <= 1'b0;
                end else begin
                    merge_valid[k] <= slice_rsp_valid[2*k] | slice_rsp_valid[2*k+1];
                end
            end

            always @(posedge clk) begin
                merge_data[k] <= north | south;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Column FIFOs and slot offers
    // ------------------------------------------------------------------------

    reg         phase;
    reg  [7:0]  credit;
    wire [3:0]  take;
    wire [3:0]  head_valid;
    wire [95:0] head_data [0:3];
    wire [3:0]  slot_offer;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_fifo
            wcb_top_rsp_fifo u_fifo (
                .clk          (clk),
                .rst_n        (west_rst_n),
                .scan_en      (scan_en),
                .arrive_valid (merge_valid[k]),
                .arrive_data  (merge_data[k]),
                .take         (take[k]),
                .head_valid   (head_valid[k]),
                .head_data    (head_data[k]),
                .slot_offer   (slot_offer[k])
            );

            always @(posedge clk) begin
                if (~west_rst_n) begin
                    credit[2*k] <= 1'b0;
                    credit[2*k+1] <= 1'b0;
                end else begin
                    credit[2*k] <= slot_offer[k] & ~phase;
                    credit[2*k+1] <= slot_offer[k] & phase;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (~west_rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    assign slice_rsp_credit = credit;

    // ------------------------------------------------------------------------
    // Round-robin over columns
    // ------------------------------------------------------------------------

    reg  [3:0] pointer;
    reg        skid_valid;

    wire [3:0] masked = head_valid & pointer;
    wire [3:0] masked_first = masked & (~masked + 4'd1);
    wire [3:0] valid_first = head_valid & (~head_valid + 4'd1);
    wire [3:0] pick = (masked != 4'd0) ? masked_first : valid_first;
    wire       pick_any = (head_valid != 4'd0) & ~skid_valid;
    wire [3:0] pick_shift = {pick[2:0], 1'b0};

    assign take = {4{~skid_valid}} & pick;

    wire [95:0] picked = ({96{pick[0]}} & head_data[0]) |
                         ({96{pick[1]}} & head_data[1]) |
                         ({96{pick[2]}} & head_data[2]) |
                         ({96{pick[3]}} & head_data[3]);

    always @(posedge clk) begin
        if (~west_rst_n) begin
            pointer <= 4'hf;
        end else if (pick_any) begin
            pointer <= ~(pick_shift - 4'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Host response port register and skid buffer
    // ------------------------------------------------------------------------

    reg        out_valid;
    reg [95:0] out_data;
    reg [95:0] skid_data;
    reg        done;

    wire out_load = ~out_valid | hrsp_ready;
    wire out_request = (out_data[57:56] == 2'd0) | ((out_data[57:56] == 2'd2) & out_data[58]);

    always @(posedge clk) begin
        if (~west_rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            if (out_load) begin
                out_valid <= skid_valid | pick_any;
            end
            skid_valid <= skid_valid ? ~out_load : (pick_any & ~out_load);
            done <= out_valid & hrsp_ready & out_request;
        end
    end

    // The skid register loads whenever it is empty, so its enable needs
    // neither the arbiter nor hrsp_ready.
    always @(posedge clk) begin
        if (out_load) begin
            out_data <= skid_valid ? skid_data : picked;
        end
        if (~skid_valid) begin
            skid_data <= picked;
        end
    end

    assign hrsp_valid = out_valid;
    assign hrsp_data = out_data;
    assign request_done = done;

endmodule
