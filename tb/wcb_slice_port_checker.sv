// ============================================================================
// wcb_slice_port_checker.sv  Response slot rules at the slice pins
// ============================================================================

package wcb_slice_port_pkg;

    int unsigned errors = 0;
    realtime     response_time[8] = '{8{-1.0}};
    realtime     offer_time[8] = '{8{-1.0}};
    int unsigned responses[8] = '{8{0}};

    // Time at which the GRANT with each tag left its slice
    realtime     grant_time[int];

endpackage

// Bound into every wcb_slice, so it sees only the slice's own pins. The
// slice index comes from the instance name, because netlists may split the
// slice_id bus.
module wcb_slice_port_checker (
    input logic core_clk,
    input logic rst_n,
    input logic rsp_credit,
    input logic rsp_valid,
    input logic [95:0] rsp_data
);

    int   slice = -1;
    int   partner = -1;
    bit   seen_reset = 1'b0;
    logic [1:0] offered = 2'b00;

    task automatic report(string text);
        wcb_slice_port_pkg::errors++;
        if (wcb_slice_port_pkg::errors <= 20) begin
            $display("ERROR %0.1f ns: slice %0d: %s", $realtime, slice, text);
        end
    endtask

    initial begin
        string path;
        int    position;
        path = $sformatf("%m");
        for (position = 0; position + 7 < path.len(); position++) begin
            if (path.substr(position, position + 6) == "u_slice" && path[position + 7] inside {["0":"7"]}) begin
                slice = path[position + 7] - "0";
            end
        end
        if (slice < 0) begin
            report($sformatf("no slice index in the instance name %s", path));
        end
        partner = slice ^ 1;
    end

    always @(posedge core_clk) begin
        if (rst_n === 1'b0) begin
            seen_reset = 1'b1;
        end
        if (rst_n !== 1'b1 || !seen_reset || slice < 0) begin
            offered = 2'b00;
        end else begin
            // A response needs the slot offered two cycles before
            if (rsp_valid === 1'b1) begin
                wcb_slice_port_pkg::responses[slice]++;
                if (offered[1] !== 1'b1) begin
                    report("rsp_valid without a slot offered two cycles before");
                end
                if (wcb_slice_port_pkg::response_time[partner] == $realtime) begin
                    report($sformatf("rsp_valid in the same cycle as slice %0d of the column", partner));
                end
                wcb_slice_port_pkg::response_time[slice] = $realtime;
                if (rsp_data[57:56] === 2'd0) begin
                    wcb_slice_port_pkg::grant_time[int'(rsp_data[55:40])] = $realtime;
                end
            end else if (rsp_valid !== 1'b0) begin
                report("rsp_valid unknown");
            end

            // One slot per column and cycle
            if (rsp_credit === 1'b1) begin
                if (wcb_slice_port_pkg::offer_time[partner] == $realtime) begin
                    report($sformatf("slot offered in the same cycle as to slice %0d", partner));
                end
                wcb_slice_port_pkg::offer_time[slice] = $realtime;
            end
            offered = {offered[0], rsp_credit === 1'b1};
        end
    end

endmodule

bind wcb_slice wcb_slice_port_checker u_slot_checker (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .rsp_credit (rsp_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data)
);
