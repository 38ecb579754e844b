// ============================================================================
// wcb_slice_port_checker.sv  Response slot rules at the slice pins
// ============================================================================

// Bound into every wcb_slice by the slot check build alone, because the
// sign-off bench may not reach inside the design. A failure prints BENCH
// FAIL after the run's own verdict.

package wcb_slice_port_pkg;

    int unsigned errors = 0;
    realtime     response_time[8] = '{8{-1.0}};
    realtime     offer_time[8] = '{8{-1.0}};
    int unsigned responses[8] = '{8{0}};
    int unsigned adjacent[8] = '{8{0}};

endpackage

// The slice index comes from the instance name, because netlists may split
// the slice_id bus.
module wcb_slice_port_checker (
    input logic core_clk,
    input logic rst_n,
    input logic rsp_credit,
    input logic rsp_valid
);

    int   slice = -1;
    int   partner = -1;
    bit   seen_reset = 1'b0;
    logic [1:0] offered = 2'b00;
    realtime    last_edge = 0.0;
    realtime    period = 1.0;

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

    // Summary from the checker of slice 0
    final begin
        if (slice == 0) begin
            for (int column = 0; column < 4; column++) begin
                $display("NOTE slots column %0d: %0d and %0d responses, %0d and %0d one cycle after the other slice's",
                         column, wcb_slice_port_pkg::responses[2 * column],
                         wcb_slice_port_pkg::responses[2 * column + 1], wcb_slice_port_pkg::adjacent[2 * column],
                         wcb_slice_port_pkg::adjacent[2 * column + 1]);
            end
            if (wcb_slice_port_pkg::errors != 0) begin
                $display("%0d slot errors at the slice pins", wcb_slice_port_pkg::errors);
                $display("BENCH FAIL");
            end
        end
    end

    always @(posedge core_clk) begin
        if (last_edge > 0.0) begin
            period = $realtime - last_edge;
        end
        last_edge = $realtime;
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
                if (wcb_slice_port_pkg::response_time[partner] >= 0.0
                    && $realtime - wcb_slice_port_pkg::response_time[partner] < 1.5 * period
                    && $realtime - wcb_slice_port_pkg::response_time[partner] > 0.5 * period) begin
                    wcb_slice_port_pkg::adjacent[slice]++;
                end
                wcb_slice_port_pkg::response_time[slice] = $realtime;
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
    .rsp_valid  (rsp_valid)
);
