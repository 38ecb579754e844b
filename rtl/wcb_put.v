// ============================================================================
// wcb_put.v  Put builder, grant handshake and output stage
// ============================================================================

module wcb_put (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [2:0]   slice_id,
    output wire         put_req,
    output wire [1:0]   put_len,
    input  wire         put_grant,
    output wire         put_valid,
    output wire         put_last,
    output wire [63:0]  put_hdr,
    output wire [511:0] put_data,
    input  wire         drain_valid,
    input  wire [4:0]   drain_group,
    output wire         drain_pop,
    output wire [4:0]   group_read_index,
    input  wire [37:0]  group_read_block,
    input  wire [3:0]   group_read_mask,
    input  wire [63:0]  group_read_tags,
    input  wire [3:0]   group_read_tag_valid,
    output wire         transfer_valid,
    output wire [4:0]   transfer_group,
    output wire [3:0]   transfer_mask,
    output reg          group_free_valid,
    output reg  [4:0]   group_free_index,
    output wire [4:0]   busy_group,
    input  wire         busy_pending,
    input  wire         entry_free_any,
    input  wire [3:0]   entry_free_index,
    output wire         entry_alloc,
    output wire [37:0]  entry_alloc_block,
    output wire [3:0]   entry_alloc_mask,
    output wire [63:0]  entry_alloc_tags,
    output wire [3:0]   entry_alloc_tag_valid,
    output wire [1:0]   bank_read,
    output wire [5:0]   bank_row0,
    output wire [5:0]   bank_row1,
    input  wire [511:0] bank_data0,
    input  wire [511:0] bank_data1,
    output reg          evt_put
);

    // ------------------------------------------------------------------------
    // Group being split into puts
    // ------------------------------------------------------------------------

    reg        split_active;
    reg [4:0]  split_group;
    reg [37:0] split_block;
    reg [3:0]  split_mask;
    reg [63:0] split_tags;
    reg [3:0]  split_tag_valid;

    reg  req_pending;
    wire request;

    // Next contiguous run of the remaining lines
    reg [1:0] run_start;
    reg [1:0] run_len;
    reg [3:0] run_mask;

    always @(*) begin
        case (split_mask)
            4'b0001: begin run_start = 2'd0; run_len = 2'd0; run_mask = 4'b0001; end
            4'b0010: begin run_start = 2'd1; run_len = 2'd0; run_mask = 4'b0010; end
            4'b0011: begin run_start = 2'd0; run_len = 2'd1; run_mask = 4'b0011; end
            4'b0100: begin run_start = 2'd2; run_len = 2'd0; run_mask = 4'b0100; end
            4'b0101: begin run_start = 2'd0; run_len = 2'd0; run_mask = 4'b0001; end
            4'b0110: begin run_start = 2'd1; run_len = 2'd1; run_mask = 4'b0110; end
            4'b0111: begin run_start = 2'd0; run_len = 2'd2; run_mask = 4'b0111; end
            4'b1000: begin run_start = 2'd3; run_len = 2'd0; run_mask = 4'b1000; end
            4'b1001: begin run_start = 2'd0; run_len = 2'd0; run_mask = 4'b0001; end
            4'b1010: begin run_start = 2'd1; run_len = 2'd0; run_mask = 4'b0010; end
            4'b1011: begin run_start = 2'd0; run_len = 2'd1; run_mask = 4'b0011; end
            4'b1100: begin run_start = 2'd2; run_len = 2'd1; run_mask = 4'b1100; end
            4'b1101: begin run_start = 2'd0; run_len = 2'd0; run_mask = 4'b0001; end
            4'b1110: begin run_start = 2'd1; run_len = 2'd2; run_mask = 4'b1110; end
            4'b1111: begin run_start = 2'd0; run_len = 2'd3; run_mask = 4'b1111; end
            default: begin run_start = 2'd0; run_len = 2'd0; run_mask = 4'b0000; end
        endcase
    end

    wire [3:0] rest_mask = split_mask & ~run_mask;
    wire       load      = ~split_active & drain_valid;

    assign drain_pop        = load;
    assign group_read_index = drain_group;

    always @(posedge clk) begin
        if (!rst_n) begin
            split_active <= 1'b0;
        end else if (load) begin
            split_active <= 1'b1;
        end else if (request & (rest_mask == 4'b0000)) begin
            split_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            split_group     <= drain_group;
            split_block     <= group_read_block;
            split_mask      <= group_read_mask;
            split_tags      <= group_read_tags;
            split_tag_valid <= group_read_tag_valid;
        end else if (request) begin
            split_mask  <= rest_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Request: a put entry, no pending bank write of the group, no request
    // still waiting for its grant
    // ------------------------------------------------------------------------

    assign busy_group = split_group;
    assign request    = split_active & ~req_pending & entry_free_any & ~busy_pending;

    assign entry_alloc           = request;
    assign entry_alloc_block     = split_block;
    assign entry_alloc_mask      = run_mask;
    assign entry_alloc_tags      = split_tags;
    assign entry_alloc_tag_valid = split_tag_valid & run_mask;

    assign transfer_valid = request;
    assign transfer_group = split_group;
    assign transfer_mask  = run_mask;

    reg        put_req_q;
    reg [1:0]  put_len_q;
    reg        grant_q;
    reg [1:0]  req_start;
    reg [1:0]  req_len;
    reg [3:0]  req_entry;
    reg [4:0]  req_group;
    reg        req_last;
    reg [37:0] req_block;

    always @(posedge clk) begin
        if (!rst_n) begin
            put_req_q   <= 1'b0;
            put_len_q   <= 2'd0;
            grant_q     <= 1'b0;
            req_pending <= 1'b0;
        end else begin
            put_req_q <= request;
            if (request) begin
                put_len_q <= run_len;
            end
            grant_q   <= put_grant;
            if (request) begin
                req_pending <= 1'b1;
            end else if (grant_q) begin
                req_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (request) begin
            req_start <= run_start;
            req_len   <= run_len;
            req_entry <= entry_free_index;
            req_group <= split_group;
            req_last  <= (rest_mask == 4'b0000);
            req_block <= split_block;
        end
    end

    assign put_req = put_req_q;
    assign put_len = put_len_q;

    // ------------------------------------------------------------------------
    // Bank reads, one beat per cycle from the cycle after the grant
    // ------------------------------------------------------------------------

    reg        seq_active;
    reg [1:0]  seq_line;
    reg [1:0]  seq_left;
    reg [4:0]  seq_group;
    reg        seq_last;
    reg [48:0] seq_hdr;

    wire       fetch_first       = grant_q & req_pending;
    wire [1:0] fetch_line        = fetch_first ? req_start : seq_line;
    wire [4:0] fetch_group       = fetch_first ? req_group : seq_group;
    wire       fetch             = fetch_first | seq_active;
    wire       fetch_last        = fetch_first ? (req_len == 2'd0) : (seq_left == 2'd1);
    wire       fetch_frees_group = fetch_last & (fetch_first ? req_last : seq_last);

    // Header fields {entry, slice, len, addr}, the other bits are zero
    wire [48:0] first_hdr = {req_entry, slice_id, req_len, req_block, req_start};

    // The beats left are reset as well, because a stale count of 1 reads as
    // a last beat while idle and would free a group.
    always @(posedge clk) begin
        if (!rst_n) begin
            seq_active       <= 1'b0;
            seq_left         <= 2'd0;
            group_free_valid <= 1'b0;
            evt_put          <= 1'b0;
        end else begin
            seq_active       <= fetch & ~fetch_last;
            group_free_valid <= fetch_frees_group;
            evt_put          <= fetch_first;
            if (fetch) begin
                seq_left <= fetch_first ? req_len : seq_left - 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (fetch) begin
            seq_line  <= fetch_line + 2'd1;
            seq_group <= fetch_group;
            seq_last  <= fetch_first ? req_last : seq_last;
        end
        if (fetch_first) begin
            seq_hdr <= first_hdr;
        end
        if (fetch_frees_group) begin
            group_free_index <= fetch_group;
        end
    end

    assign bank_read = fetch ? (fetch_line[0] ? 2'b10 : 2'b01) : 2'b00;
    assign bank_row0 = {fetch_group, fetch_line[1]};
    assign bank_row1 = {fetch_group, fetch_line[1]};

    // ------------------------------------------------------------------------
    // Output stage at the put pins
    // ------------------------------------------------------------------------

    reg beat_valid;
    reg beat_bank;
    reg beat_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= fetch;
        end
    end

    always @(posedge clk) begin
        beat_bank <= fetch_line[0];
        beat_last <= fetch_last;
    end

    reg          put_valid_q;
    reg          put_last_q;
    wire         out_clk;
    reg  [48:0]  put_hdr_q;
    reg  [511:0] put_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            put_valid_q <= 1'b0;
            put_last_q  <= 1'b0;
        end else begin
            put_valid_q <= beat_valid;
            put_last_q  <= beat_valid & beat_last;
        end
    end

    wcb_clock_gate u_cg_out (
        .clk     (clk),
        .enable  (beat_valid),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    // The header is reloaded on every beat. The next put's header replaces
    // it no earlier than the edge that loads this put's last beat.
    always @(posedge out_clk) begin
        put_data_q <= beat_bank ? bank_data1 : bank_data0;
        put_hdr_q  <= seq_hdr;
    end

    assign put_valid = put_valid_q;
    assign put_last  = put_last_q;
    assign put_hdr   = {9'd0, put_hdr_q[48:42], 6'd0, put_hdr_q[41:0]};
    assign put_data  = put_data_q;

endmodule
