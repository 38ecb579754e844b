// ==============================================================================
// check_reset_x.sv  No unknown control output after reset
// ==============================================================================

`timescale 1ns/1ps

module wcb_reset_x_check;

    // --------------------------------------------------------------------------
    // Settings
    // --------------------------------------------------------------------------

    // The power-up order of the integration rules: the register reset is held
    // for at least 4 reg_clk edges before the core reset ends.
    localparam int CORE_RESET_CYCLES = 60;
    localparam int REG_RESET_CYCLES  = 10;
    localparam int CORE_DEFINED_EDGE = 8;
    localparam int READY_TIMEOUT     = 2000;
    localparam int TRAFFIC_TIMEOUT   = 3000;
    localparam int COMPLETION_DELAY  = 24;
    localparam int FIRST_CREDITS     = 64;

    // The register domain has no stated figure. Its two synchronizer stages
    // and the acknowledge register give the third reg_clk edge.
    localparam int REG_DEFINED_EDGE = 3;

    localparam logic [1:0] OP_REQ_OWN = 2'd0;
    localparam logic [1:0] OP_EVICT   = 2'd1;
    localparam logic [1:0] OP_SNP_RSP = 2'd2;
    localparam logic [1:0] OP_SNOOP   = 2'd3;

    localparam logic [1:0] RSP_GRANT = 2'd0;
    localparam logic [1:0] RSP_SNOOP = 2'd1;
    localparam logic [1:0] RSP_CMP   = 2'd2;

    // --------------------------------------------------------------------------
    // Clocks and ports
    // --------------------------------------------------------------------------

    logic core_clk = 1'b0;
    logic reg_clk  = 1'b0;

    always #0.5 core_clk = ~core_clk;

    // An odd phase keeps the register clock off the core clock's edges.
    initial begin
        #2.3;
        forever #5 reg_clk = ~reg_clk;
    end

    logic         core_rst_n;
    logic         reg_rst_n;
    logic         ing_valid;
    wire          ing_ready;
    logic [63:0]  ing_hdr;
    logic [511:0] ing_data;
    wire          hrsp_valid;
    logic         hrsp_ready;
    wire  [95:0]  hrsp_data;
    logic         fput_credit;
    wire          fput_valid;
    wire          fput_last;
    wire  [63:0]  fput_hdr;
    wire  [511:0] fput_data;
    logic         fcmp_valid;
    logic [31:0]  fcmp_data;
    logic         reg_req;
    logic         reg_we;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    logic         scan_en;
    logic [15:0]  scan_in;
    wire  [15:0]  scan_out;

    wcb_top u_top (
        .core_clk    (core_clk),
        .reg_clk     (reg_clk),
        .core_rst_n  (core_rst_n),
        .reg_rst_n   (reg_rst_n),
        .ing_valid   (ing_valid),
        .ing_ready   (ing_ready),
        .ing_hdr     (ing_hdr),
        .ing_data    (ing_data),
        .hrsp_valid  (hrsp_valid),
        .hrsp_ready  (hrsp_ready),
        .hrsp_data   (hrsp_data),
        .fput_credit (fput_credit),
        .fput_valid  (fput_valid),
        .fput_last   (fput_last),
        .fput_hdr    (fput_hdr),
        .fput_data   (fput_data),
        .fcmp_valid  (fcmp_valid),
        .fcmp_data   (fcmp_data),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // --------------------------------------------------------------------------
    // Edge counts
    // --------------------------------------------------------------------------

    int core_edges = 0;
    int reg_edges  = 0;

    always @(posedge core_clk) core_edges <= core_edges + 1;
    always @(posedge reg_clk)  reg_edges <= reg_edges + 1;

    // --------------------------------------------------------------------------
    // Verdict
    // --------------------------------------------------------------------------

    bit failed = 1'b0;

    // Unknown outputs are collected and the run goes on, so the log shows how
    // long each one stays unknown.
    string   first_name = "";
    realtime first_seen [string];
    realtime last_seen  [string];
    int      first_edge [string];
    int      samples    [string];

    task automatic unknown(input string name);
        if (!first_seen.exists(name)) begin
            first_seen[name] = $realtime;
            first_edge[name] = core_edges;
            samples[name] = 0;
            if (first_name == "") first_name = name;
        end
        last_seen[name] = $realtime;
        samples[name]++;
    endtask

    task automatic finish_run(input string stop_reason);
        string name;
        if (first_seen.first(name)) begin
            do begin
                $display("unknown %s from %t (core_clk edge %0d) to %t, %0d samples",
                         name, first_seen[name], first_edge[name], last_seen[name], samples[name]);
            end while (first_seen.next(name));
        end
        if (stop_reason != "") begin
            $display("RESET-X FAIL: %s", stop_reason);
        end else if (first_name != "") begin
            $display("RESET-X FAIL: %s is unknown at %t, core_clk edge %0d",
                     first_name, first_seen[first_name], first_edge[first_name]);
        end
        if (stop_reason != "" || first_name != "") begin
            failed = 1'b1;
            $error("reset check failed");
        end
        $finish;
    endtask

    task automatic fail(input string text);
        if (!failed) begin
            failed = 1'b1;
            finish_run(text);
        end
    endtask

    // --------------------------------------------------------------------------
    // Output monitor
    // --------------------------------------------------------------------------

    // Outputs are sampled half a core cycle after each rising edge. Payloads
    // count only while their valid is high.
    //
    // With +scan_out_free, scan_out is not judged. In a netlist with its scan
    // chains stitched, each scan_out shows the last flop of a chain, which
    // need not have a reset, and it is read in shift mode only.
    bit scan_out_free;
    initial begin
        scan_out_free = $test$plusargs("scan_out_free");
        if (scan_out_free)
            $display("scan_out not judged (+scan_out_free): stitched chains, read in shift mode only");
    end

    always @(negedge core_clk) begin
        if (core_edges >= CORE_DEFINED_EDGE) begin
            if ($isunknown(ing_ready))  unknown("ing_ready");
            if ($isunknown(hrsp_valid)) unknown("hrsp_valid");
            if ($isunknown(fput_valid)) unknown("fput_valid");
            if ($isunknown(fput_last))  unknown("fput_last");
            if (!scan_out_free && $isunknown(scan_out)) unknown("scan_out");
            if (hrsp_valid === 1'b1 && $isunknown(hrsp_data)) unknown("hrsp_data");
            if (fput_valid === 1'b1 && $isunknown(fput_hdr))  unknown("fput_hdr");
            if (fput_valid === 1'b1 && $isunknown(fput_data)) unknown("fput_data");
        end
        if (reg_edges >= REG_DEFINED_EDGE) begin
            if ($isunknown(reg_ack)) unknown("reg_ack");
            if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata");
        end
        if (core_edges >= CORE_DEFINED_EDGE && core_rst_n === 1'b0) begin
            if (ing_ready === 1'b1)  fail($sformatf("ing_ready high in core reset at %t", $realtime));
            if (hrsp_valid === 1'b1) fail($sformatf("hrsp_valid high in core reset at %t", $realtime));
            if (fput_valid === 1'b1) fail($sformatf("fput_valid high in core reset at %t", $realtime));
        end
    end

    // --------------------------------------------------------------------------
    // Resets and idle inputs
    // --------------------------------------------------------------------------

    // Payloads are unknown whenever their valid is low, so that only the
    // design's own state can make a control output unknown.
    initial begin
        core_rst_n  = 1'b0;
        reg_rst_n   = 1'b0;
        ing_valid   = 1'b0;
        ing_hdr     = 'x;
        ing_data    = 'x;
        hrsp_ready  = 1'b0;
        fput_credit = 1'b0;
        fcmp_valid  = 1'b0;
        fcmp_data   = 'x;
        reg_req     = 1'b0;
        reg_we      = 1'bx;
        reg_addr    = 'x;
        reg_wdata   = 'x;
        scan_en     = 1'b0;
        scan_in     = 'x;
    end

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
    end

    initial begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
    end

    // --------------------------------------------------------------------------
    // Host ingress driver
    // --------------------------------------------------------------------------

    logic [63:0] send_queue [$];
    int          sent = 0;

    function automatic logic [63:0] header(input logic [1:0] op, input logic [39:0] addr,
                                           input logic [15:0] tag, input logic dirty);
        return {5'd0, dirty, op, tag, addr};
    endfunction

    initial begin
        forever begin
            @(negedge core_clk);
            if (send_queue.size() != 0) begin
                ing_valid = 1'b1;
                ing_hdr   = send_queue[0];
                ing_data  = {8{send_queue[0]}};
                do @(posedge core_clk); while (ing_ready !== 1'b1);
                void'(send_queue.pop_front());
                sent++;
                @(negedge core_clk);
                ing_valid = 1'b0;
                ing_hdr   = 'x;
                ing_data  = 'x;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Host response model
    // --------------------------------------------------------------------------

    bit grant_seen  [256];
    bit snoop_seen  [256];
    bit evict_done  [256];
    bit recall_done [256];
    int responses = 0;

    // Every snoop to the host is answered with the line's data.
    always @(posedge core_clk) begin
        if (hrsp_valid === 1'b1 && hrsp_ready === 1'b1) begin
            responses++;
            case (hrsp_data[57:56])
                RSP_GRANT: grant_seen[hrsp_data[47:40]] = 1'b1;
                RSP_SNOOP: begin
                    snoop_seen[hrsp_data[47:40]] = 1'b1;
                    send_queue.push_back(header(OP_SNP_RSP, hrsp_data[39:0], 16'h0080, 1'b1));
                end
                RSP_CMP: begin
                    if (hrsp_data[58]) recall_done[hrsp_data[47:40]] = 1'b1;
                    else               evict_done[hrsp_data[47:40]] = 1'b1;
                end
                default: fail($sformatf("response of type 3 at %t", $realtime));
            endcase
        end
    end

    // --------------------------------------------------------------------------
    // Fabric model
    // --------------------------------------------------------------------------

    int       credits_to_give = 0;
    int       beats = 0;
    int       puts = 0;
    int       completions = 0;
    bit [6:0] completion_tag [$];
    int       completion_due [$];

    always @(posedge core_clk) begin
        if (fput_valid === 1'b1) begin
            beats++;
            credits_to_give++;
            if (fput_last === 1'b1) begin
                puts++;
                completion_tag.push_back(fput_hdr[54:48]);
                completion_due.push_back(core_edges + COMPLETION_DELAY);
            end
        end
    end

    always @(negedge core_clk) begin
        fput_credit = 1'b0;
        if (credits_to_give > 0) begin
            fput_credit = 1'b1;
            credits_to_give--;
        end
        fcmp_valid = 1'b0;
        fcmp_data  = 'x;
        if (completion_due.size() != 0 && completion_due[0] <= core_edges) begin
            fcmp_valid = 1'b1;
            fcmp_data  = {25'd0, completion_tag.pop_front()};
            void'(completion_due.pop_front());
            completions++;
        end
    end

    // --------------------------------------------------------------------------
    // Register read
    // --------------------------------------------------------------------------

    bit          read_done = 1'b0;
    logic [31:0] read_value;

    task automatic register_read(input logic [15:0] addr);
        @(negedge reg_clk);
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = addr;
        do @(posedge reg_clk); while (reg_ack !== 1'b1);
        read_value = reg_rdata;
        @(negedge reg_clk);
        reg_req  = 1'b0;
        reg_we   = 1'bx;
        reg_addr = 'x;
        do @(posedge reg_clk); while (reg_ack !== 1'b0);
    endtask

    // --------------------------------------------------------------------------
    // Sequence
    // --------------------------------------------------------------------------

    int ready_edge;

    task automatic wait_core(input string what, input int limit, ref bit flag);
        int start = core_edges;
        while (!flag) begin
            @(posedge core_clk);
            if (core_edges - start > limit) begin
                fail($sformatf("%s not seen within %0d cycles, at %t", what, limit, $realtime));
            end
        end
    endtask

    bit is_ready = 1'b0;
    always @(posedge core_clk) if (ing_ready === 1'b1) is_ready = 1'b1;

    initial begin
        $timeformat(-9, 1, " ns", 0);

        // Reset and directory clear
        wait_core("ing_ready", READY_TIMEOUT, is_ready);
        ready_edge = core_edges;
        $display("ing_ready rose at %t, core_clk edge %0d, %0d cycles after core_rst_n rose",
                 $realtime, ready_edge, ready_edge - CORE_RESET_CYCLES);
        @(negedge core_clk);
        hrsp_ready = 1'b1;
        credits_to_give = FIRST_CREDITS;

        fork
            begin
                register_read(16'h0000);
                read_done = 1'b1;
            end
        join_none

        // Ownership, eviction and recalls
        send_queue.push_back(header(OP_REQ_OWN, 40'h100, 16'd1, 1'b0));
        send_queue.push_back(header(OP_REQ_OWN, 40'h104, 16'd2, 1'b0));
        send_queue.push_back(header(OP_REQ_OWN, 40'h10c, 16'd3, 1'b0));
        wait_core("GRANT tag 1", TRAFFIC_TIMEOUT, grant_seen[1]);
        send_queue.push_back(header(OP_EVICT, 40'h100, 16'd4, 1'b0));
        wait_core("GRANT tag 2", TRAFFIC_TIMEOUT, grant_seen[2]);
        send_queue.push_back(header(OP_SNOOP, 40'h104, 16'd5, 1'b0));
        send_queue.push_back(header(OP_SNOOP, 40'h2000, 16'd6, 1'b0));
        wait_core("GRANT tag 3", TRAFFIC_TIMEOUT, grant_seen[3]);
        send_queue.push_back(header(OP_EVICT, 40'h10c, 16'd7, 1'b0));

        wait_core("SNOOP tag 5", TRAFFIC_TIMEOUT, snoop_seen[5]);
        wait_core("CMP tag 4", TRAFFIC_TIMEOUT, evict_done[4]);
        wait_core("CMP tag 7", TRAFFIC_TIMEOUT, evict_done[7]);
        wait_core("recall CMP tag 5", TRAFFIC_TIMEOUT, recall_done[5]);
        wait_core("recall CMP tag 6", TRAFFIC_TIMEOUT, recall_done[6]);

        wait_core("register read", TRAFFIC_TIMEOUT, read_done);
        repeat (50) @(posedge core_clk);

        if (completions != puts || puts == 0) begin
            fail($sformatf("%0d puts but %0d completions", puts, completions));
        end
        $display("traffic: %0d messages, %0d responses, %0d puts of %0d beats, register ID %08h",
                 sent, responses, puts, beats, read_value);
        if (first_name == "") begin
            $display("RESET-X PASS: no unknown control output from core_clk edge %0d to %0d (%t)",
                     CORE_DEFINED_EDGE, core_edges, $realtime);
        end
        finish_run("");
    end

endmodule
