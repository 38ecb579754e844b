// ============================================================================
// wcb_egress.v  Put arbiter, merge chain and completion routing
// ============================================================================

module wcb_egress (
    input  wire          clk,
    input  wire [3:0]    column_rst_n,
    input  wire          fput_credit,
    output wire          fput_valid,
    output wire          fput_last,
    output wire [63:0]   fput_hdr,
    output wire [511:0]  fput_data,
    input  wire          fcmp_valid,
    input  wire [31:0]   fcmp_data,
    input  wire [7:0]    slice_put_req,
    input  wire [15:0]   slice_put_len,
    output wire [7:0]    slice_put_grant,
    input  wire [7:0]    slice_put_valid,
    input  wire [7:0]    slice_put_last,
    input  wire [511:0]  slice_put_hdr,
    input  wire [4095:0] slice_put_data,
    output wire [7:0]    slice_cmp_valid,
    output wire [31:0]   slice_cmp_data,
    output wire [7:0]    credits_held
);

    localparam BEAT = 577;

    wire east_rst_n = column_rst_n[3];

    reg        credit_in;
    reg [7:0]  credits;
    reg [1:0]  busy;
    reg [7:0]  pending;
    reg [15:0] pending_len;
    reg [7:0]  pointer;
    reg [7:0]  grant;

    // ------------------------------------------------------------------------
    // Put requests
    // ------------------------------------------------------------------------

    wire [3:0] credits_cover;
    wire [7:0] covered;
    wire [7:0] grant_next;

    assign credits_cover[0] = credits != 8'd0;
    assign credits_cover[1] = credits[7:1] != 7'd0;
    assign credits_cover[2] = (credits[7:2] != 6'd0) | (&credits[1:0]);
    assign credits_cover[3] = credits[7:2] != 6'd0;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_request
            assign covered[s] = credits_cover[pending_len[2*s +: 2]];

            always @(posedge clk) begin
                if (~east_rst_n) begin
                    pending[s] <= 1'b0;
                end else if (slice_put_req[s]) begin
                    pending[s] <= 1'b1;
                end else if (grant_next[s]) begin
                    pending[s] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (~east_rst_n) begin
                    pending_len[2*s +: 2] <= 2'd0;
                end else if (slice_put_req[s]) begin
                    pending_len[2*s +: 2] <= slice_put_len[2*s +: 2];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Round-robin arbiter over whole puts
    // ------------------------------------------------------------------------

    // The pointer masks the slices after the last winner. The candidate is
    // granted only once the credits cover its put, so a long put is never
    // passed over for shorter ones.
    wire [7:0] masked = pending & pointer;
    wire [7:0] masked_first = masked & (~masked + 8'd1);
    wire [7:0] pending_first = pending & (~pending + 8'd1);
    wire [7:0] candidate = (masked != 8'd0) ? masked_first : pending_first;
    wire       grant_ok = (busy == 2'd0) & (|(candidate & covered));
    wire [7:0] grant_shift = {grant_next[6:0], 1'b0};

    assign grant_next = {8{grant_ok}} & candidate;

    reg [1:0] grant_len;
    integer   i;

    always @(*) begin
        grant_len = 2'd0;
        for (i = 0; i < 8; i = i + 1) begin
            grant_len = grant_len | ({2{candidate[i]}} & pending_len[2*i +: 2]);
        end
    end

    // ------------------------------------------------------------------------
    // Fabric credits
    // ------------------------------------------------------------------------

    // The count after a grant is formed for every put length ahead of the
    // arbiter, so only a select follows the grant decision. The count stops
    // at 255 when no put is granted.
    wire [7:0] credits_in = credits + {7'd0, credit_in};
    wire [7:0] credits_idle = (credits == 8'hff) ? credits : credits_in;
    wire [7:0] credits_less [0:3];

    assign credits_less[0] = credits_in - 8'd1;
    assign credits_less[1] = credits_in - 8'd2;
    assign credits_less[2] = credits_in - 8'd3;
    assign credits_less[3] = credits_in - 8'd4;

    always @(posedge clk) begin
        if (~east_rst_n) begin
            credit_in <= 1'b0;
            credits <= 8'd0;
            busy <= 2'd0;
            pointer <= 8'hff;
            grant <= 8'd0;
        end else begin
            credit_in <= fput_credit;
            credits <= grant_ok ? credits_less[grant_len] : credits_idle;
            if (grant_ok) begin
                busy <= grant_len;
                pointer <= ~(grant_shift - 8'd1);
            end else if (busy != 2'd0) begin
                busy <= busy - 2'd1;
            end
            grant <= grant_next;
        end
    end

    assign credits_held = credits;

    // ------------------------------------------------------------------------
    // Grant delay, one register per column east of column 0
    // ------------------------------------------------------------------------

    // Column k sees its grant k cycles after column 0 and has k fewer merge
    // stages ahead of the port, so every put reaches fput_* 9 cycles after its
    // arbitration cycle and puts of different slices never meet.
    reg [1:0] grant_delay1;
    reg [3:0] grant_delay2;
    reg [5:0] grant_delay3;

    always @(posedge clk) begin
        if (~east_rst_n) begin
            grant_delay1 <= 2'd0;
            grant_delay2 <= 4'd0;
            grant_delay3 <= 6'd0;
        end else begin
            grant_delay1 <= grant[3:2];
            grant_delay2 <= {grant_delay2[1:0], grant[5:4]};
            grant_delay3 <= {grant_delay3[3:0], grant[7:6]};
        end
    end

    assign slice_put_grant = {grant_delay3[5:4], grant_delay2[3:2], grant_delay1, grant[1:0]};

    // ------------------------------------------------------------------------
    // Merge chain, one register per column
    // ------------------------------------------------------------------------

    wire [BEAT-1:0] slice_beat [0:7];
    reg  [3:0]      merge_valid;
    reg  [BEAT-1:0] merge_beat [0:3];

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_beat
            assign slice_beat[s] = {BEAT{slice_put_valid[s]}} &
                                   {slice_put_last[s], slice_put_hdr[64*s +: 64], slice_put_data[512*s +: 512]};
        end
    endgenerate

    always @(posedge clk) begin
        if (~column_rst_n[0]) begin
            merge_valid[0] <= 1'b0;
        end else begin
            merge_valid[0] <= slice_put_valid[0] | slice_put_valid[1];
        end
    end

    generate
        for (s = 1; s < 4; s = s + 1) begin : g_merge_valid
            always @(posedge clk) begin
                if (~column_rst_n[s]) begin
                    merge_valid[s] <= 1'b0;
                end else begin
                    merge_valid[s] <= merge_valid[s-1] | slice_put_valid[2*s] | slice_put_valid[2*s+1];
                end
            end
        end
    endgenerate

    // Beats are AND-OR merged without a select, because the grant spacing
    // leaves at most one valid beat at each merge register.
    always @(posedge clk) begin
        merge_beat[0] <= slice_beat[0] | slice_beat[1];
        merge_beat[1] <= merge_beat[0] | slice_beat[2] | slice_beat[3];
        merge_beat[2] <= merge_beat[1] | slice_beat[4] | slice_beat[5];
        merge_beat[3] <= merge_beat[2] | slice_beat[6] | slice_beat[7];
    end

    // ------------------------------------------------------------------------
    // Put port register
    // ------------------------------------------------------------------------

    reg            port_valid;
    reg            port_last;
    reg [BEAT-2:0] port_beat;

    // The last flag is qualified by the chain's valid, so it is defined from
    // reset on while the unreset beat registers still flush.
    always @(posedge clk) begin
        if (~east_rst_n) begin
            port_valid <= 1'b0;
            port_last <= 1'b0;
        end else begin
            port_valid <= merge_valid[3];
            port_last <= merge_valid[3] & merge_beat[3][BEAT-1];
        end
    end

    always @(posedge clk) begin
        port_beat <= merge_beat[3][BEAT-2:0];
    end

    assign fput_valid = port_valid;
    assign fput_last = port_last;
    assign fput_hdr = port_beat[575:512];
    assign fput_data = port_beat[511:0];

    // ------------------------------------------------------------------------
    // Completion port register and routing
    // ------------------------------------------------------------------------

    reg [7:0]  cmp_valid;
    reg [31:0] cmp_data;

    always @(posedge clk) begin
        if (~east_rst_n) begin
            cmp_valid <= 8'd0;
        end else begin
            cmp_valid <= {8{fcmp_valid}} & (8'd1 << fcmp_data[2:0]);
        end
    end

    always @(posedge clk) begin
        cmp_data <= fcmp_data;
    end

    assign slice_cmp_valid = cmp_valid;
    assign slice_cmp_data = cmp_data;

endmodule
