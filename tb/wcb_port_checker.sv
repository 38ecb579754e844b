// ============================================================================
// wcb_port_checker.sv  Handshake and format rules at the wcb_top ports
// ============================================================================

module wcb_port_checker (
    input  logic         core_clk,
    input  logic         reg_clk,
    input  logic         core_rst_n,
    input  logic         reg_rst_n,
    input  logic         ing_valid,
    input  logic         ing_ready,
    input  logic [63:0]  ing_hdr,
    input  logic [511:0] ing_data,
    input  logic         hrsp_valid,
    input  logic         hrsp_ready,
    input  logic [95:0]  hrsp_data,
    input  logic         fput_credit,
    input  logic         fput_valid,
    input  logic         fput_last,
    input  logic [63:0]  fput_hdr,
    input  logic         reg_req,
    input  logic         reg_ack,
    input  logic [31:0]  reg_rdata,
    input  logic         fabric_reset
);

    // Ports close from the eighth core edge of a reset and are sampled at
    // the ninth. The register side gets four edges.
    localparam int CORE_RESET_EDGES = 9;
    localparam int REG_RESET_EDGES  = 4;

    int unsigned errors = 0;

    task automatic report(string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0.1f ns: %s", $realtime, text);
        end
    endtask

    // ========================================================================
    // Core domain
    // ========================================================================

    int           core_reset_edges = 0;
    int           core_run_edges = 0;
    bit           core_armed = 1'b0;

    logic         ing_valid_q = 1'b0;
    logic         ing_ready_q = 1'b0;
    logic [63:0]  ing_hdr_q = '0;
    logic [511:0] ing_data_q = '0;
    logic         hrsp_valid_q = 1'b0;
    logic         hrsp_ready_q = 1'b0;
    logic [95:0]  hrsp_data_q = '0;

    bit           in_put = 1'b0;
    int           beats_left = 0;
    logic [63:0]  put_header = '0;
    int           credits = 0;
    bit           overflow_allowed = 1'b0;

    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1) begin
            core_reset_edges++;
            core_run_edges = 0;
        end else begin
            core_reset_edges = 0;
            core_run_edges++;
        end
        if (core_reset_edges >= 10) begin
            core_armed = 1'b1;
        end

        if (core_armed) begin
            // Control outputs defined
            if ($isunknown(ing_ready) || $isunknown(hrsp_valid) || $isunknown(fput_valid)) begin
                report($sformatf("control output unknown: ing_ready %b hrsp_valid %b fput_valid %b",
                                 ing_ready, hrsp_valid, fput_valid));
            end
            if (hrsp_valid === 1'b1 && $isunknown(hrsp_data)) begin
                report("hrsp_data unknown while hrsp_valid is high");
            end
            if (fput_valid === 1'b1 && ($isunknown(fput_last) || $isunknown(fput_hdr))) begin
                report("fput_last or fput_hdr unknown while fput_valid is high");
            end

            // Ports closed in reset
            if (core_reset_edges >= CORE_RESET_EDGES
                && (ing_ready !== 1'b0 || hrsp_valid !== 1'b0 || fput_valid !== 1'b0)) begin
                report($sformatf("core domain in reset but ing_ready %b hrsp_valid %b fput_valid %b",
                                 ing_ready, hrsp_valid, fput_valid));
            end

            // Valid held until ready, payload stable
            if (core_run_edges > 1) begin
                if (hrsp_valid_q === 1'b1 && hrsp_ready_q !== 1'b1) begin
                    if (hrsp_valid !== 1'b1) begin
                        report("hrsp_valid fell before its handshake");
                    end else if (hrsp_data !== hrsp_data_q) begin
                        report($sformatf("hrsp_data changed before its handshake: %h to %h", hrsp_data_q, hrsp_data));
                    end
                end
                if (ing_valid_q === 1'b1 && ing_ready_q !== 1'b1) begin
                    if (ing_valid !== 1'b1 || ing_hdr !== ing_hdr_q || ing_data !== ing_data_q) begin
                        report("testbench changed an ingress message before its handshake");
                    end
                end
            end
        end

        // Puts whole, in order and within credits
        if (core_rst_n !== 1'b1 || fabric_reset) begin
            in_put  = 1'b0;
            credits = 0;
        end else if (core_armed) begin
            if (fput_valid === 1'b1) begin
                if (!in_put) begin
                    beats_left = fput_hdr[41:40];
                    put_header = fput_hdr;
                    in_put     = 1'b1;
                    if (fput_hdr[1:0] + fput_hdr[41:40] > 3) begin
                        report($sformatf("put at line %h of %0d beats crosses its 256-byte block",
                                         fput_hdr[39:0], fput_hdr[41:40] + 1));
                    end
                    if (fput_hdr[50:48] !== fput_hdr[4:2]) begin
                        report($sformatf("put header slice %0d for line %h", fput_hdr[50:48], fput_hdr[39:0]));
                    end
                    if (fput_hdr[47:42] !== 6'd0 || fput_hdr[63:55] !== 9'd0) begin
                        report($sformatf("put header reserved bits not zero: %h", fput_hdr));
                    end
                    if (credits < fput_hdr[41:40] + 1) begin
                        report($sformatf("put of %0d beats started with %0d credits", fput_hdr[41:40] + 1, credits));
                    end
                end else begin
                    beats_left--;
                    if (fput_hdr !== put_header) begin
                        report($sformatf("put header changed between beats: %h to %h", put_header, fput_hdr));
                    end
                end
                if (fput_last !== (beats_left == 0)) begin
                    report($sformatf("fput_last %b with %0d beats left in the put", fput_last, beats_left));
                end
                if (beats_left == 0) begin
                    in_put = 1'b0;
                end
                credits--;
                if (credits < 0) begin
                    report("put beat sent without a fabric credit");
                end
            end else if (in_put) begin
                report($sformatf("put at line %h lost its beats after %0d", put_header[39:0],
                                 put_header[41:40] - beats_left));
                in_put = 1'b0;
            end
            if (fput_credit === 1'b1) begin
                credits++;
            end
            // Credits beyond 255 are lost, which a sequence may rely on.
            if (credits > 255 && !overflow_allowed) begin
                report("testbench gave the block more than 255 credits");
            end
            if (credits > 255) begin
                credits = 255;
            end
        end

        ing_valid_q  = ing_valid;
        ing_ready_q  = ing_ready;
        ing_hdr_q    = ing_hdr;
        ing_data_q   = ing_data;
        hrsp_valid_q = hrsp_valid;
        hrsp_ready_q = hrsp_ready;
        hrsp_data_q  = hrsp_data;
    end

    // ========================================================================
    // Register domain
    // ========================================================================

    int           reg_reset_edges = 0;
    bit           reg_armed = 1'b0;
    logic         reg_req_q = 1'b0;
    logic         reg_ack_q = 1'b0;
    logic [31:0]  reg_rdata_q = '0;
    bit           request_served = 1'b0;

    always @(posedge reg_clk) begin
        if (reg_rst_n !== 1'b1) begin
            reg_reset_edges++;
        end else begin
            reg_reset_edges = 0;
        end
        if (reg_reset_edges >= REG_RESET_EDGES + 1) begin
            reg_armed = 1'b1;
        end

        if (reg_armed) begin
            if ($isunknown(reg_ack)) begin
                report("reg_ack unknown");
            end else if (reg_reset_edges >= REG_RESET_EDGES && reg_ack !== 1'b0) begin
                report("reg_ack high while the register domain is in reset");
            end else if (reg_ack === 1'b1) begin
                if ($isunknown(reg_rdata)) begin
                    report("reg_rdata unknown while reg_ack is high");
                end
                if (reg_ack_q !== 1'b1 && (reg_req_q !== 1'b1 || request_served)) begin
                    report("reg_ack rose without a new request");
                end
                if (reg_ack_q === 1'b1 && reg_rdata !== reg_rdata_q) begin
                    report("reg_rdata changed while reg_ack is high");
                end
                request_served = 1'b1;
            end else if (reg_rdata !== 32'd0) begin
                report($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
            end
            if (reg_ack_q === 1'b1 && reg_ack === 1'b0 && reg_req_q === 1'b1 && reg_req === 1'b1) begin
                report("reg_ack fell while reg_req is still high");
            end
        end
        if (reg_req !== 1'b1) begin
            request_served = 1'b0;
        end

        reg_req_q   = reg_req;
        reg_ack_q   = reg_ack;
        reg_rdata_q = reg_rdata;
    end

endmodule
