// ============================================================================
// wcb_top_rsp_fifo.v  Column response FIFO with slot credits
// ============================================================================

module wcb_top_rsp_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        arrive_valid,
    input  wire [95:0] arrive_data,
    input  wire        take,
    output wire        head_valid,
    output wire [95:0] head_data,
    output wire        slot_offer
);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    reg  [2:0]  count;
    reg  [1:0]  head;
    reg  [1:0]  tail;
    wire [95:0] entry [0:3];

    wire       empty = count == 3'd0;
    wire       bypass = empty & take;
    wire       write = arrive_valid & ~bypass;
    wire       pop = take & ~empty;
    wire [2:0] count_next = count + {2'b00, write} - {2'b00, pop};

    // An arriving response is written at the tail even when it bypasses,
    // because that entry is free and the gate enable then needs no take.
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg [95:0] entry_data;

            wcb_clock_gate u_gate (
                .clk     (clk),
                .enable  (arrive_valid & (tail == e)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= arrive_data;
            end

            assign entry[e] = entry_data;
        end
    endgenerate

    always @(posedge clk) begin
        if (~rst_n) begin
            count <= 3'd0;
            head <= 2'd0;
            tail <= 2'd0;
        end else begin
            count <= count_next;
            if (write) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
        end
    end

    assign head_valid = ~empty | arrive_valid;
    assign head_data = empty ? arrive_data : entry[head];

    // ------------------------------------------------------------------------
    // Slot offers
    // ------------------------------------------------------------------------

    // A slot is offered only while the FIFO has room for its response and
    // for those of every slot still in flight. An offer reaches the slice one
    // cycle after this decision, and its response arrives here three cycles
    // after that, so three earlier offers can still be in flight. Entries
    // that are about to drain are not counted, so the FIFO never overflows.
    reg  [2:0] flight;
    wire [2:0] flight_count = {2'b00, flight[0]} + {2'b00, flight[1]} + {2'b00, flight[2]};
    wire       offer = (count_next + flight_count) < 3'd4;

    always @(posedge clk) begin
        if (~rst_n) begin
            flight <= 3'd0;
        end else begin
            flight <= {flight[1:0], offer};
        end
    end

    assign slot_offer = offer;

endmodule
