// ============================================================================
// wcb_tb.sv  Self-checking top-level testbench of wcb_top
// ============================================================================

`timescale 1ns/1ps

`include "wcb_port_checker.sv"

import wcb_tb_pkg::*;

module wcb_tb;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real     core_period_ns = 1.0;
    real     reg_period_ns  = 10.0;
    logic    core_clk       = 1'b0;
    logic    reg_clk        = 1'b0;
    logic    core_rst_n     = 1'b0;
    logic    reg_rst_n      = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 1.0;
        end
        forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    end

    // The register clock starts off the core grid so that no two edges meet.
    initial begin
        if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) begin
            reg_period_ns = 10.0;
        end
        #(0.37);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    logic         ing_valid   = 1'b0;
    logic         ing_ready;
    logic [63:0]  ing_hdr     = '0;
    logic [511:0] ing_data    = '0;
    logic         hrsp_valid;
    logic         hrsp_ready  = 1'b0;
    logic [95:0]  hrsp_data;
    logic         fput_credit = 1'b0;
    logic         fput_valid;
    logic         fput_last;
    logic [63:0]  fput_hdr;
    logic [511:0] fput_data;
    logic         fcmp_valid  = 1'b0;
    logic [31:0]  fcmp_data   = '0;
    logic         reg_req     = 1'b0;
    logic         reg_we      = 1'b0;
    logic [15:0]  reg_addr    = '0;
    logic [31:0]  reg_wdata   = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         scan_en     = 1'b0;
    logic [15:0]  scan_in     = '0;
    logic [15:0]  scan_out;

    wcb_top dut (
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

    bit fabric_in_reset = 1'b1;

    wcb_port_checker u_checker (
        .core_clk     (core_clk),
        .reg_clk      (reg_clk),
        .core_rst_n   (core_rst_n),
        .reg_rst_n    (reg_rst_n),
        .ing_valid    (ing_valid),
        .ing_ready    (ing_ready),
        .ing_hdr      (ing_hdr),
        .ing_data     (ing_data),
        .hrsp_valid   (hrsp_valid),
        .hrsp_ready   (hrsp_ready),
        .hrsp_data    (hrsp_data),
        .fput_credit  (fput_credit),
        .fput_valid   (fput_valid),
        .fput_last    (fput_last),
        .fput_hdr     (fput_hdr),
        .reg_req      (reg_req),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .fabric_reset (fabric_in_reset)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    wcb_ref_model  model = new();
    wcb_random     rng = new(64'd1);
    string         test_name = "workload";
    longint        cycle = 0;
    int            bench_errors = 0;
    bit [15:0]     next_tag = 16'd0;
    bit            monitors_on = 1'b0;
    bit            noise = 1'b0;

    // Requests from the test thread, carried out on the next core edge
    bit            core_reset_request = 1'b0;
    bit            core_release_request = 1'b0;
    bit            awaiting_ready = 1'b0;
    longint        release_cycle = 0;
    longint        ready_rise_cycle = 0;
    int            core_reset_edges = 0;

    // Link model: ingress driver and host
    wcb_message    traffic[$];
    wcb_message    replies[$];
    wcb_message    on_port = null;
    bit            link_in_reset = 1'b1;
    bit            limit_requests = 1'b1;
    int            gap_percent = 0;
    bit            hold_replies = 1'b0;
    int            dirty_percent = 50;
    int            reply_delay_min = 1;
    int            reply_delay_max = 4;
    bit            host_owned[bit [39:0]];
    bit            host_requested[bit [39:0]];
    bit [39:0]     recalls_seen[$];
    bit            snoop_outstanding[bit [39:0]];
    longint        response_first_cycle[int];

    // Host response sink
    localparam int READY_ALWAYS  = 0;
    localparam int READY_RANDOM  = 1;
    localparam int READY_STRETCH = 2;
    localparam int READY_LOW     = 3;
    int            ready_mode = READY_ALWAYS;
    int            ready_percent = 100;
    int            stretch_left = 0;
    bit            stretch_high = 1'b1;
    bit            response_pending = 1'b0;
    longint        response_first = 0;
    bit            log_responses = 1'b0;
    int            response_slices[$];

    // Fabric model
    int            credit_pool_size = 128;
    int            credit_pool = 0;
    longint        credit_returns[$];
    int            credit_return_delay = 2;
    int            credit_percent = 100;
    bit            credits_held = 1'b0;
    int            extra_credits = 0;
    int            block_credits = 0;
    int            fabric_wake = 0;
    int            first_credit_cycle = 16;
    int            completion_latency = 480;
    int            completion_jitter = 0;
    bit            completions_held = 1'b0;
    bit            junk_in_reset = 1'b0;
    longint        completion_due[$];
    int            completion_tag[$];
    bit            in_put = 1'b0;
    bit [63:0]     put_header = '0;
    bit [511:0]    put_beats[$];
    longint        put_first_cycle = 0;
    bit [63:0]     put_log[$];
    longint        put_log_cycles[$];
    longint        ingress_count = 0;
    longint        random_until = 0;

    // Beats of watched lines and eviction CMPs by tag, for tests that count them
    bit [511:0]    watched_lines[bit [39:0]];
    int            watched_beats[bit [39:0]];
    int            watched_wrong[bit [39:0]];
    bit            count_cmps = 1'b0;
    int            eviction_cmps[bit [15:0]];

    // Statistics
    bit            measuring = 1'b0;
    longint        ingress_cycles[$];
    longint        beat_cycles[$];
    longint        last_activity = 0;
    int            stall_cycles = 0;

    // ========================================================================
    // Reporting
    // ========================================================================

    function automatic void fail(string text);
        bench_errors++;
        if (bench_errors <= 30) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endfunction

    function automatic int total_errors();
        return bench_errors + model.errors + int'(u_checker.errors);
    endfunction

    task automatic finish_run();
        int unsigned totals[6];
        for (int index = 0; index < 6; index++) begin
            totals[index] = 0;
            for (int slice = 0; slice < SLICES; slice++) begin
                totals[index] += model.counter(slice, index);
            end
        end
        $display("NOTE since the last clear: %0d lines, %0d REQ_OWN, %0d SNOOP, %0d recalls, %0d puts, %0d protocol errors",
                 totals[0], totals[1], totals[2], totals[3], totals[4], totals[5]);
        model.end_checks();
        $display("FIGURE cycles %0d", cycle);
        if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", total_errors());
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Messages
    // ========================================================================

    function automatic bit [15:0] new_tag();
        next_tag++;
        while (model.tag_busy(next_tag)) begin
            next_tag++;
        end
        return next_tag;
    endfunction

    function automatic bit [39:0] line_at(int slice, int set, int upper);
        bit [39:0] addr = '0;
        addr[4:2]   = slice[2:0];
        addr[1:0]   = set[1:0];
        addr[10:5]  = set[7:2];
        addr[39:11] = upper[28:0];
        return addr;
    endfunction

    function automatic bit [39:0] block_line(int slice, int block, int position);
        return 40'(((block * SLICES) + slice) * 4 + position);
    endfunction

    function automatic wcb_message make(bit [1:0] op, bit [39:0] addr, bit dirty);
        bit [511:0]  data = '0;
        bit [15:0]   tag;
        wcb_message  message;
        if (op == OP_EVICT || dirty || noise) begin
            data = rng.line_data();
        end
        // The tag is drawn before new(), because Verilator 5.046 loses a
        // function call made inside constructor arguments.
        tag = new_tag();
        message = new(op, addr, tag, dirty, data);
        return message;
    endfunction

    function automatic wcb_message send_own(bit [39:0] addr);
        wcb_message message = make(OP_REQ_OWN, addr, 1'b0);
        host_requested[addr] = 1'b1;
        traffic.push_back(message);
        return message;
    endfunction

    function automatic wcb_message send_evict(bit [39:0] addr);
        wcb_message message = make(OP_EVICT, addr, 1'b0);
        host_owned.delete(addr);
        traffic.push_back(message);
        return message;
    endfunction

    function automatic wcb_message send_snoop(bit [39:0] addr);
        wcb_message message = make(OP_SNOOP, addr, 1'b0);
        snoop_outstanding[addr] = 1'b1;
        traffic.push_back(message);
        return message;
    endfunction

    function automatic wcb_message send_snoop_response(bit [39:0] addr, bit dirty);
        wcb_message message = make(OP_SNP_RSP, addr, dirty);
        traffic.push_back(message);
        return message;
    endfunction

    // The host answers every SNOOP it receives, with the line if it held it.
    function automatic void queue_reply(bit [39:0] addr);
        bit          dirty = host_owned.exists(addr) && rng.chance(dirty_percent);
        wcb_message  message = make(OP_SNP_RSP, addr, dirty);
        longint      due = cycle + rng.range(reply_delay_min, reply_delay_max);
        host_owned.delete(addr);

        // The link keeps the host's order: a reply never passes an
        // eviction of the same line that is already queued.
        foreach (traffic[i]) begin
            if (traffic[i].addr == addr) begin
                traffic.push_back(message);
                return;
            end
        end
        if (replies.size() != 0 && replies[replies.size() - 1].due > due) begin
            due = replies[replies.size() - 1].due;
        end
        message.due = due;
        replies.push_back(message);
    endfunction

    function automatic void host_response(bit [95:0] data);
        bit [1:0]   rsp_type = data[57:56];
        bit [39:0]  addr = data[39:0];
        response_first_cycle[response_key(rsp_type, data[58], data[55:40])] = response_first;
        case (rsp_type)
            RSP_GRANT: begin
                if (host_requested.exists(addr)) begin
                    host_requested.delete(addr);
                    host_owned[addr] = 1'b1;
                end
            end
            RSP_CMP: begin
                if (data[58]) begin
                    snoop_outstanding.delete(addr);
                end
            end
            RSP_SNOOP: begin
                if (data[58]) begin
                    recalls_seen.push_back(addr);
                end
                queue_reply(addr);
            end
            default: begin
            end
        endcase
    endfunction

    function automatic void link_reset_state();
        traffic.delete();
        replies.delete();
        on_port = null;
        host_owned.delete();
        host_requested.delete();
        recalls_seen.delete();
        snoop_outstanding.delete();
        response_pending = 1'b0;
    endfunction

    function automatic void fabric_reset_state();
        credit_pool = credit_pool_size;
        credit_returns.delete();
        completion_due.delete();
        completion_tag.delete();
        block_credits = 0;
        extra_credits = 0;
        in_put = 1'b0;
        put_beats.delete();
    endfunction

    function automatic void schedule_completion(int put_tag, longint due);
        int position = completion_due.size();
        while (position > 0 && completion_due[position - 1] > due) begin
            position--;
        end
        completion_due.insert(position, due);
        completion_tag.insert(position, put_tag);
    endfunction

    // ========================================================================
    // Core clock agents
    // ========================================================================

    always @(posedge core_clk) begin
        model.cycle = cycle;

        // Reset requests
        if (core_rst_n !== 1'b1) begin
            core_reset_edges++;
        end else begin
            core_reset_edges = 0;
        end
        if (core_reset_edges >= 10) begin
            monitors_on = 1'b1;
        end

        if (core_reset_request) begin
            core_reset_request = 1'b0;
            core_rst_n      <= 1'b0;
            link_in_reset    = 1'b1;
            fabric_in_reset  = 1'b1;
            link_reset_state();
            fabric_reset_state();
            model.reset();
        end
        if (core_release_request) begin
            core_release_request = 1'b0;
            core_rst_n      <= 1'b1;
            link_in_reset    = 1'b0;
            // The wake count also steps at this edge. The first credit is
            // then high in cycle first_credit_cycle, where cycle 0 is the
            // first with core_rst_n high.
            fabric_wake      = first_credit_cycle + 1;
            awaiting_ready   = 1'b1;
            release_cycle    = cycle;
        end
        if (fabric_in_reset && fabric_wake > 0) begin
            fabric_wake--;
            if (fabric_wake == 0) begin
                fabric_in_reset = 1'b0;
                fabric_reset_state();
            end
        end
        if (awaiting_ready && ing_ready === 1'b1) begin
            awaiting_ready   = 1'b0;
            ready_rise_cycle = cycle;
        end

        if (monitors_on) begin
            sample_response();
            sample_put();
            sample_completion();
            sample_ingress();
        end
        if (cycle < random_until && traffic.size() < 2) begin
            random_message();
        end
        drive_ingress();
        drive_response_ready();
        drive_fabric();

        cycle <= cycle + 1;
    end

    task automatic sample_response();
        if (link_in_reset) begin
            response_pending = 1'b0;
            return;
        end
        if (hrsp_valid === 1'b1 && !response_pending) begin
            response_pending = 1'b1;
            response_first   = cycle;
        end
        if (hrsp_valid === 1'b1 && hrsp_ready === 1'b1) begin
            model.response(hrsp_data, response_first);
            host_response(hrsp_data);
            if (count_cmps && hrsp_data[57:56] == RSP_CMP && !hrsp_data[58]) begin
                eviction_cmps[hrsp_data[55:40]]++;
            end
            if (log_responses) begin
                response_slices.push_back(int'(hrsp_data[61:59]));
            end
            response_pending = 1'b0;
            last_activity    = cycle;
        end
    endtask

    task automatic sample_put();
        int jitter;
        if (fabric_in_reset) begin
            return;
        end
        if (fput_valid === 1'b1) begin
            if (!in_put) begin
                in_put          = 1'b1;
                put_header      = fput_hdr;
                put_first_cycle = cycle;
                put_beats.delete();
            end
            put_beats.push_back(fput_data);
            block_credits--;
            credit_returns.push_back(cycle + credit_return_delay);
            last_activity = cycle;
            if (measuring) begin
                beat_cycles.push_back(cycle);
            end
            if (fput_last === 1'b1 || put_beats.size() == put_header[41:40] + 1) begin
                model.put(put_header, put_beats);
                watch_beats();
                put_log.push_back(put_header);
                put_log_cycles.push_back(put_first_cycle);
                jitter = rng.below(completion_jitter + 1);
                schedule_completion(put_header[54:48], put_first_cycle + completion_latency + jitter);
                in_put = 1'b0;
            end
        end
        if (fput_credit === 1'b1 && block_credits < 255) begin
            block_credits++;
        end
    endtask

    function automatic void watch_beats();
        bit [39:0] line;
        foreach (put_beats[beat]) begin
            line = put_header[39:0] + 40'(beat);
            if (watched_lines.exists(line)) begin
                watched_beats[line]++;
                if (put_beats[beat] != watched_lines[line]) begin
                    watched_wrong[line]++;
                end
            end
        end
    endfunction

    task automatic sample_completion();
        if (!fabric_in_reset && fcmp_valid === 1'b1) begin
            model.completion(fcmp_data[6:0], cycle);
        end
    endtask

    task automatic sample_ingress();
        if (on_port != null && ing_valid === 1'b1 && ing_ready === 1'b1) begin
            on_port.cycle = cycle;
            ingress_count++;
            model.ingress(on_port);
            if (measuring && on_port.op == OP_EVICT) begin
                ingress_cycles.push_back(cycle);
            end
            on_port       = null;
            last_activity = cycle;
        end else if (ing_valid === 1'b1) begin
            stall_cycles++;
        end
    endtask

    // A request held back by the limit holds back no EVICT or SNP_RSP of
    // another line behind it.
    function automatic int next_traffic_index();
        bit [39:0] skipped[$];
        bit        blocked;
        for (int i = 0; i < traffic.size() && i < 64; i++) begin
            blocked = traffic[i].due > cycle
                      || (traffic[i].is_request() && limit_requests && model.outstanding >= REQUEST_LIMIT);
            foreach (skipped[j]) begin
                if (skipped[j] == traffic[i].addr) begin
                    blocked = 1'b1;
                end
            end
            if (!blocked) begin
                return i;
            end
            skipped.push_back(traffic[i].addr);
        end
        return -1;
    endfunction

    task automatic drive_ingress();
        wcb_message  next = null;
        bit [63:0]   filler_header;
        bit [511:0]  filler_data;
        int          index;
        if (link_in_reset) begin
            on_port = null;
            ing_valid <= 1'b0;
            return;
        end
        if (on_port != null) begin
            return;
        end
        index = next_traffic_index();
        if (replies.size() != 0 && !hold_replies && replies[0].due <= cycle) begin
            next = replies.pop_front();
        end else if (index >= 0 && !(gap_percent != 0 && rng.chance(gap_percent))) begin
            next = traffic[index];
            traffic.delete(index);
        end
        if (next != null) begin
            on_port    = next;
            ing_valid <= 1'b1;
            ing_hdr   <= next.header();
            ing_data  <= next.data;
        end else begin
            ing_valid <= 1'b0;
            if (noise) begin
                filler_header = rng.next();
                filler_data   = rng.line_data();
                ing_hdr  <= filler_header;
                ing_data <= filler_data;
            end
        end
    endtask

    task automatic drive_response_ready();
        bit ready;
        if (link_in_reset) begin
            hrsp_ready <= 1'b0;
            return;
        end
        case (ready_mode)
            READY_RANDOM: begin
                ready = rng.chance(ready_percent);
                hrsp_ready <= ready;
            end
            READY_STRETCH: begin
                if (stretch_left == 0) begin
                    stretch_high = !stretch_high;
                    if (stretch_high) begin
                        stretch_left = rng.range(20, 120);
                    end else begin
                        stretch_left = rng.range(100, 600);
                    end
                end
                stretch_left--;
                hrsp_ready <= stretch_high;
            end
            READY_LOW: begin
                hrsp_ready <= 1'b0;
            end
            default: begin
                hrsp_ready <= 1'b1;
            end
        endcase
    endtask

    task automatic drive_fabric();
        bit [31:0] completion;
        bit [31:0] filler;
        bit        junk_credit;
        bit        junk_completion;
        if (fabric_in_reset) begin
            // Credits and completions inside the reset window must be dropped.
            junk_credit     = 1'b0;
            junk_completion = 1'b0;
            filler          = 32'd0;
            if (junk_in_reset && core_rst_n === 1'b0 && core_reset_edges >= 9 && !awaiting_ready) begin
                junk_credit     = rng.chance(50);
                junk_completion = rng.chance(30);
                filler          = 32'(rng.next());
            end
            fput_credit <= junk_credit;
            fcmp_valid  <= junk_completion;
            fcmp_data   <= filler;
            return;
        end
        while (credit_returns.size() != 0 && credit_returns[0] <= cycle) begin
            void'(credit_returns.pop_front());
            credit_pool++;
        end
        if (extra_credits > 0) begin
            fput_credit <= 1'b1;
            extra_credits--;
        end else if (!credits_held && credit_pool > 0 && rng.chance(credit_percent)) begin
            fput_credit <= 1'b1;
            credit_pool--;
        end else begin
            fput_credit <= 1'b0;
        end
        if (!completions_held && completion_due.size() != 0 && completion_due[0] <= cycle + 1) begin
            // Bits [31:7] carry noise, which the block must ignore.
            void'(completion_due.pop_front());
            completion       = 32'(rng.next());
            completion[6:0]  = 7'(completion_tag.pop_front());
            fcmp_valid <= 1'b1;
            fcmp_data  <= completion;
        end else begin
            filler = noise ? 32'(rng.next()) : 32'd0;
            fcmp_valid <= 1'b0;
            fcmp_data  <= filler;
        end
    endtask

    // ========================================================================
    // Register port
    // ========================================================================

    // Register-side inputs change 1 ns after the reg_clk edge, so that every
    // simulator samples them at the next edge and none sees them early.
    task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit ok, input int timeout_ns = 3000);
        longint     start;
        bit [31:0]  filler;
        rdata = 32'd0;
        ok    = 1'b0;
        @(posedge reg_clk);
        while (reg_ack !== 1'b0) begin
            @(posedge reg_clk);
        end
        filler = 32'(rng.next());
        reg_req   <= #1 1'b1;
        reg_we    <= #1 write;
        reg_addr  <= #1 address;
        reg_wdata <= #1 write ? wdata : filler;
        start = longint'($time);
        do begin
            @(posedge reg_clk);
        end while (reg_ack !== 1'b1 && longint'($time) - start < timeout_ns);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("register %s of %h got no reg_ack within %0d ns", write ? "write" : "read",
                           address, timeout_ns));
            reg_req <= #1 1'b0;
            return;
        end
        rdata = reg_rdata;
        ok    = 1'b1;
        reg_req <= #1 1'b0;
        start = longint'($time);
        do begin
            @(posedge reg_clk);
        end while (reg_ack !== 1'b0 && longint'($time) - start < timeout_ns);
        if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack stayed high after the request for %h fell", address));
        end
    endtask

    task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
        bit ok;
        reg_access(1'b0, address, 32'd0, value, ok);
    endtask

    task automatic reg_write(input bit [15:0] address, input bit [31:0] value);
        bit [31:0] ignored;
        bit        ok;
        reg_access(1'b1, address, value, ignored, ok);
    endtask

    task automatic reg_expect(input bit [15:0] address, input bit [31:0] value, input string name);
        bit [31:0] actual;
        reg_read(address, actual);
        if (actual !== value) begin
            fail($sformatf("%s at %h reads %h, expected %h", name, address, actual, value));
        end
    endtask

    function automatic bit [15:0] counter_address(int slice, int index);
        return REG_SLICE_COUNTERS + 16'(slice * 32 + index * 4);
    endfunction

    function automatic string counter_name(int index);
        case (index)
            COUNTER_LINES:        return "LINES";
            COUNTER_REQUESTS:     return "REQUESTS";
            COUNTER_SNOOPS:       return "SNOOPS";
            COUNTER_RECALLS:      return "RECALLS";
            COUNTER_PUTS:         return "PUTS";
            COUNTER_PROTO_ERRORS: return "PROTO_ERRORS";
            default:              return "reserved";
        endcase
    endfunction

    // Every counter against the model, with traffic quiet
    task automatic check_counters();
        for (int slice = 0; slice < SLICES; slice++) begin
            for (int index = 0; index < 6; index++) begin
                reg_expect(counter_address(slice, index), model.counter(slice, index),
                           $sformatf("slice %0d %s", slice, counter_name(index)));
            end
        end
        reg_expect(REG_REQ_LIMIT_ERRORS, model.req_limit_errors, "REQ_LIMIT_ERRORS");
    endtask

    task automatic check_slice_counters(input int slice);
        for (int index = 0; index < 6; index++) begin
            reg_expect(counter_address(slice, index), model.counter(slice, index),
                       $sformatf("slice %0d %s", slice, counter_name(index)));
        end
    endtask

    task automatic check_status();
        bit [31:0] expected_status;
        expected_status = {12'd0, 4'(model.outstanding > 15 ? 15 : model.outstanding), 4'd0,
                           8'(block_credits), 3'd0, 1'b1};
        reg_expect(REG_STATUS, expected_status, "STATUS");
    endtask

    // ========================================================================
    // Sequencing
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    function automatic bit traffic_idle();
        return traffic.size() == 0 && on_port == null;
    endfunction

    function automatic bit link_idle();
        return traffic_idle() && replies.size() == 0;
    endfunction

    // Waits until nothing is queued, expected or in flight. Fails when no
    // port has moved for the given number of cycles.
    task automatic wait_quiet(input int limit = 30000, input string step = "");
        longint start = cycle;
        int     calm = 0;
        while (calm < 24) begin
            @(posedge core_clk);
            if (link_idle() && model.pending() == 0 && completion_due.size() == 0 && !in_put
                && hrsp_valid !== 1'b1 && fput_valid !== 1'b1) begin
                calm++;
            end else begin
                calm = 0;
            end
            // A stall ends the run, since every later step would wait on it.
            if (cycle - (last_activity > start ? last_activity : start) > limit) begin
                fail($sformatf("no progress for %0d cycles%s%s: %0d messages queued, %0d expected",
                               limit, step == "" ? "" : " in ", step, traffic.size() + replies.size(),
                               model.pending()));
                model.dump_pending();
                finish_run();
            end
        end
    endtask

    task automatic wait_traffic_idle(input int limit = 30000);
        longint start = cycle;
        while (!traffic_idle()) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail("ingress messages not accepted in time");
                return;
            end
        end
    endtask

    task automatic wait_recalls(input int count, input int limit = 5000);
        longint start = cycle;
        while (recalls_seen.size() < count) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail($sformatf("only %0d of %0d victim recalls seen", recalls_seen.size(), count));
                return;
            end
        end
    endtask

    task automatic wait_outstanding(input int count, input int limit = 5000);
        longint start = cycle;
        while (model.outstanding != count || !traffic_idle()) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail($sformatf("%0d requests outstanding, expected %0d", model.outstanding, count));
                return;
            end
        end
    endtask

    // Both resets at the start of every run, for at least 10 register clocks.
    task automatic start_block(input bit early_request);
        wcb_message first;
        repeat (12) @(posedge reg_clk);
        reg_rst_n <= #1 1'b1;
        @(posedge core_clk);
        core_release_request = 1'b1;
        @(posedge core_clk);
        first = null;
        if (early_request) begin
            first = send_own(line_at(3, 17, 9));
        end
        wait_ready(first);
    endtask

    // The directory clear holds ing_ready low. A message already waiting
    // must be taken in the first cycle that ing_ready is high.
    task automatic wait_ready(input wcb_message first);
        longint start = cycle;
        while (awaiting_ready) begin
            @(posedge core_clk);
            if (cycle - start > 2000) begin
                fail("ing_ready did not rise within 2000 cycles of the core reset");
                return;
            end
        end
        if (ready_rise_cycle - release_cycle < 256) begin
            fail($sformatf("ing_ready rose %0d cycles after the core reset, before 256 directory rows could be cleared",
                           ready_rise_cycle - release_cycle));
        end
        if (first != null) begin
            wait_cycles(2);
            if (first.cycle != ready_rise_cycle) begin
                fail($sformatf("request waiting at reset was taken in cycle %0d, ing_ready rose in cycle %0d",
                               first.cycle, ready_rise_cycle));
            end
        end
    endtask

    task automatic core_reset_pulse(input int low_cycles, input bit early_request);
        wcb_message first;
        int         slice;
        int         set;
        int         upper;
        core_reset_request = 1'b1;
        wait_cycles(low_cycles + 1);
        core_release_request = 1'b1;
        @(posedge core_clk);
        first = null;
        if (early_request) begin
            slice = rng.below(SLICES);
            set   = rng.below(SETS);
            upper = 40 + rng.below(8);
            first = send_own(line_at(slice, set, upper));
        end
        wait_ready(first);
    endtask

    // Own a list of lines, keeping to the request limit.
    task automatic own_lines(input bit [39:0] addrs[$]);
        foreach (addrs[i]) begin
            void'(send_own(addrs[i]));
        end
        wait_quiet(30000, "taking ownership");
    endtask

    task automatic set_control(input bit [31:0] value);
        reg_write(REG_CONTROL, value);
        model.combine_enabled = value[0];
    endtask

    function automatic int permille(longint count, longint span);
        if (span <= 0) begin
            return 0;
        end
        return int'((1000 * count + span / 2) / span);
    endfunction

    // ========================================================================
    // Random legal traffic
    // ========================================================================

    int            random_sets = 6;
    int            random_uppers = 8;
    int            random_weights[3] = '{30, 30, 12};

    function automatic bit [39:0] random_line();
        int set   = rng.below(random_sets) * 37 % SETS;
        int slice = rng.below(SLICES);
        int upper = 100 + rng.below(random_uppers);
        return line_at(slice, set, upper);
    endfunction

    function automatic int queued_requests(int slice);
        int count = 0;
        foreach (traffic[i]) begin
            if (traffic[i].is_request() && traffic[i].addr[4:2] == slice) begin
                count++;
            end
        end
        if (on_port != null && on_port.is_request() && on_port.addr[4:2] == slice) begin
            count++;
        end
        return count;
    endfunction

    function automatic int queued_total_requests();
        int count = 0;
        foreach (traffic[i]) begin
            if (traffic[i].is_request()) begin
                count++;
            end
        end
        if (on_port != null && on_port.is_request()) begin
            count++;
        end
        return count;
    endfunction

    // The next message must have one defined outcome: no request into a set
    // whose victim is not seen yet, and no snoop entry shortage.
    function automatic bit request_allowed(bit [39:0] addr);
        int slice = addr[4:2];
        if (model.outstanding + queued_total_requests() >= REQUEST_LIMIT) begin
            return 1'b0;
        end
        if (model.set_unresolved(addr)) begin
            return 1'b0;
        end
        foreach (traffic[i]) begin
            if (traffic[i].is_request() && set_key(traffic[i].addr) == set_key(addr)) begin
                return 1'b0;
            end
        end
        if (on_port != null && on_port.is_request() && set_key(on_port.addr) == set_key(addr)) begin
            return 1'b0;
        end
        return model.snoop_entries[slice] + queued_requests(slice) < SNOOP_ENTRIES;
    endfunction

    function automatic bit reply_pending(bit [39:0] addr);
        foreach (replies[i]) begin
            if (replies[i].addr == addr) begin
                return 1'b1;
            end
        end
        foreach (traffic[i]) begin
            if (traffic[i].op == OP_SNP_RSP && traffic[i].addr == addr) begin
                return 1'b1;
            end
        end
        return on_port != null && on_port.op == OP_SNP_RSP && on_port.addr == addr;
    endfunction

    function automatic bit pick_owned(output bit [39:0] addr);
        int steps;
        addr = '0;
        if (host_owned.num() == 0) begin
            return 1'b0;
        end
        steps = rng.below(host_owned.num());
        foreach (host_owned[line]) begin
            if (steps == 0) begin
                addr = line;
                return 1'b1;
            end
            steps--;
        end
        return 1'b0;
    endfunction

    // The host keeps more lines than the directory sets hold, so requests
    // meet full sets and recall victims.
    function automatic void random_message();
        bit [39:0] addr;
        int        choice = rng.below(100);
        int        own_weight = random_weights[0];
        int        evict_weight = random_weights[1];
        int        snoop_weight = random_weights[2];
        if (host_owned.num() < SLICES * random_sets * 5) begin
            evict_weight = evict_weight / 4;
        end
        if (choice < own_weight) begin
            addr = random_line();
            if (!host_owned.exists(addr) && !host_requested.exists(addr) && !reply_pending(addr)
                && request_allowed(addr)) begin
                void'(send_own(addr));
            end
        end else if (choice < own_weight + evict_weight) begin
            if (pick_owned(addr) && !model.set_has_parked(addr)) begin
                void'(send_evict(addr));
            end
        end else if (choice < own_weight + evict_weight + snoop_weight) begin
            addr = random_line();
            if (!snoop_outstanding.exists(addr) && request_allowed(addr)) begin
                void'(send_snoop(addr));
            end
        end
    endfunction

    // Random traffic is legal, so any protocol error is the testbench's.
    task automatic expect_no_protocol_errors();
        for (int slice = 0; slice < SLICES; slice++) begin
            if (model.count_proto_errors[slice] != 0) begin
                fail($sformatf("random traffic caused %0d protocol errors in slice %0d",
                               model.count_proto_errors[slice], slice));
            end
        end
    endtask

    // The clocked process makes the messages, so that every simulator sees
    // the same order.
    task automatic random_traffic(input int cycles);
        random_until = cycle + cycles;
        while (cycle < random_until) begin
            @(posedge core_clk);
        end
    endtask

    // Hand back every line the host holds, so the run ends quiet.
    task automatic evict_all_owned();
        bit [39:0] owned_now[$];
        wait_quiet(40000, "draining");
        foreach (host_owned[line]) begin
            owned_now.push_back(line);
        end
        foreach (owned_now[i]) begin
            void'(send_evict(owned_now[i]));
        end
        wait_quiet(40000, "final evictions");
    endtask

    // ========================================================================
    // Run: sustained workload
    // ========================================================================

    // Line i of a workload whose blocks carry put_lines lines each. The
    // line's place in its block follows a high block bit, so that every
    // directory set is used.
    function automatic bit [39:0] workload_line(int i, int put_lines);
        int block = i / put_lines;
        int start = 0;
        if (put_lines == 1) begin
            start = (block >> 9) % 4;
        end else if (put_lines == 2) begin
            start = 2 * ((block >> 9) % 2);
        end
        return 40'(block * 4 + start + i % put_lines);
    endfunction

    task automatic test_workload();
        int           total_lines = 4096;
        int           put_lines = 4;
        int           first;
        int           last;
        int           ingress_figure;
        int           beat_figure;
        bit [39:0]    addrs[$];

        void'($value$plusargs("lines=%d", total_lines));
        completion_latency  = 480;
        completion_jitter   = 0;
        credit_pool_size    = 128;
        credit_return_delay = 2;
        void'($value$plusargs("fabric_latency=%d", completion_latency));
        void'($value$plusargs("put_lines=%d", put_lines));
        start_block(1'b0);

        // Ownership at the request limit
        for (int i = 0; i < total_lines; i++) begin
            addrs.push_back(workload_line(i, put_lines));
        end
        own_lines(addrs);

        // Evictions, consecutive blocks on consecutive slices
        measuring = 1'b1;
        foreach (addrs[i]) begin
            void'(send_evict(addrs[i]));
        end
        wait_quiet(20000, "eviction");
        measuring = 1'b0;

        first = total_lines / 16;
        last  = total_lines - total_lines / 16 - 1;
        if (ingress_cycles.size() != total_lines || beat_cycles.size() != total_lines) begin
            fail($sformatf("eviction phase took %0d lines and sent %0d beats, expected %0d each",
                           ingress_cycles.size(), beat_cycles.size(), total_lines));
            ingress_figure = 0;
            beat_figure    = 0;
        end else begin
            ingress_figure = permille(last - first, ingress_cycles[last] - ingress_cycles[first]);
            beat_figure    = permille(last - first, beat_cycles[last] - beat_cycles[first]);
        end
        $display("FIGURE ingress_permille %0d", ingress_figure);
        $display("FIGURE put_beats_permille %0d", beat_figure);
        $display("NOTE puts of 1, 2, 3 and 4 beats: %0d %0d %0d %0d", model.put_lengths[0],
                 model.put_lengths[1], model.put_lengths[2], model.put_lengths[3]);
        if (ingress_figure < 999) begin
            fail($sformatf("ingress_permille %0d is below the goal of 999", ingress_figure));
        end
        if (beat_figure < 999) begin
            fail($sformatf("put_beats_permille %0d is below the goal of 999", beat_figure));
        end
        check_counters();
        check_status();
    endtask

    // ========================================================================
    // Run: interleaved streams into one slice at a time
    // ========================================================================

    task automatic test_streams();
        int           streams = 2;
        int           segments = 21;
        int           total;
        int           first;
        int           last;
        bit [39:0]    addrs[$];

        void'($value$plusargs("streams=%d", streams));
        completion_latency = 480;
        start_block(1'b0);

        // Streams 4 KB apart, each a run of 64 lines per segment
        for (int segment = 0; segment < segments; segment++) begin
            for (int position = 0; position < 64; position++) begin
                for (int stream = 0; stream < streams; stream++) begin
                    addrs.push_back(40'(segment * 64 * streams + stream * 64 + position));
                end
            end
        end
        own_lines(addrs);

        measuring = 1'b1;
        foreach (addrs[i]) begin
            void'(send_evict(addrs[i]));
        end
        wait_quiet(20000, "streams");
        measuring = 1'b0;

        total = addrs.size();
        first = total / 16;
        last  = total - total / 16 - 1;
        if (ingress_cycles.size() == total) begin
            $display("FIGURE streams%0d_ingress_permille %0d", streams,
                     permille(last - first, ingress_cycles[last] - ingress_cycles[first]));
        end else begin
            fail($sformatf("%0d of %0d stream lines accepted", ingress_cycles.size(), total));
        end
        check_counters();
    endtask

    // ========================================================================
    // Run: snoop latency
    // ========================================================================

    task automatic test_snoop();
        int           worst = 0;
        int           latency;
        bit [39:0]    owned_line;
        bit [39:0]    absent_line;
        wcb_message   snoop;

        completion_latency = 60;
        dirty_percent      = 0;
        start_block(1'b0);

        for (int slice = 0; slice < SLICES; slice++) begin
            owned_line  = line_at(slice, (slice * 29 + 3) % SETS, 5 + slice);
            absent_line = line_at(slice, (slice * 41 + 7) % SETS, 900 + slice);
            void'(send_own(owned_line));
            wait_quiet(5000, "snoop set-up");

            // Forwarded recall of an owned line
            snoop = send_snoop(owned_line);
            wait_quiet(5000, "forwarded snoop");
            latency = int'(response_first_cycle[response_key(RSP_SNOOP, 1'b0, snoop.tag)] - snoop.cycle);
            $display("NOTE slice %0d forwarded SNOOP latency %0d cycles", slice, latency);
            if (latency > worst) begin
                worst = latency;
            end

            // Line neither owned nor in the block
            snoop = send_snoop(absent_line);
            wait_quiet(5000, "snoop of an absent line");
            latency = int'(response_first_cycle[response_key(RSP_CMP, 1'b1, snoop.tag)] - snoop.cycle);
            $display("NOTE slice %0d CMP latency for an absent line %0d cycles", slice, latency);
            if (latency > worst) begin
                worst = latency;
            end
        end

        $display("FIGURE snoop_latency_cycles %0d", worst);
        if (worst > 9) begin
            fail($sformatf("snoop latency %0d cycles exceeds the bound of 9", worst));
        end
        check_slice_counters(0);
        check_slice_counters(7);
    endtask

    // ========================================================================
    // Run: races
    // ========================================================================

    // Four lines of one set, owned, for the victim cases
    task automatic fill_set(input int slice, input int set, input int upper);
        bit [39:0] addrs[$];
        for (int way = 0; way < WAYS; way++) begin
            addrs.push_back(line_at(slice, set, upper + way));
        end
        own_lines(addrs);
    endtask

    // Lines of different slices and sets are independent, so the cases of
    // one kind run side by side after one ownership phase.
    task automatic race_dr3();
        bit [39:0] addrs[$];
        bit [39:0] x;
        bit [39:0] y;

        // With the GRANT in between
        for (int slice = 0; slice < SLICES; slice++) begin
            addrs.push_back(line_at(slice, 3 + slice, 300));
        end
        own_lines(addrs);
        foreach (addrs[i]) begin
            void'(send_evict(addrs[i]));
            void'(send_own(addrs[i]));
        end
        wait_quiet(10000, "DR-3 spaced");

        // Back to back, and two lines of one set to exercise the bypass
        for (int slice = 0; slice < SLICES; slice++) begin
            x = line_at(slice, 40 + slice, 310);
            y = line_at(slice, 40 + slice, 311);
            void'(send_own(x));
            void'(send_own(y));
            void'(send_evict(x));
            void'(send_evict(y));
            void'(send_own(x));
            void'(send_own(y));
        end
        wait_quiet(10000, "DR-3 back to back");
    endtask

    task automatic race_dr2();
        bit [39:0] in_group[$];
        bit [39:0] crossing[$];
        bit [39:0] with_data[$];
        bit [39:0] addrs[$];
        completion_latency = 200;
        for (int gap = 0; gap < 3; gap++) begin
            in_group.push_back(line_at(gap, 60 + gap, 320));
        end
        for (int slice = 0; slice < 4; slice++) begin
            crossing.push_back(line_at(slice, 70 + slice, 330));
        end
        for (int slice = 4; slice < SLICES; slice++) begin
            with_data.push_back(line_at(slice, 80 + slice, 340));
        end
        addrs = {in_group, crossing, with_data};
        own_lines(addrs);

        // SNOOP after EVICT while the data is in a group
        foreach (in_group[gap]) begin
            void'(send_evict(in_group[gap]));
            wait_cycles(gap * 8);
            void'(send_snoop(in_group[gap]));
        end

        // Crossing EVICT
        foreach (crossing[i]) begin
            void'(send_snoop(crossing[i]));
            void'(send_evict(crossing[i]));
        end
        wait_quiet(10000, "DR-2 data in a group and crossing EVICT");

        // SNP_RSP with data
        dirty_percent = 100;
        foreach (with_data[i]) begin
            void'(send_snoop(with_data[i]));
        end
        wait_quiet(10000, "DR-2 SNP_RSP with data");

        // Victim recall answered with data, then a forwarded SNOOP of it
        recalls_seen.delete();
        fill_set(5, 90, 350);
        void'(send_own(line_at(5, 90, 354)));
        wait_recalls(1);
        void'(send_snoop(recalls_seen[0]));
        wait_quiet(10000, "DR-2 victim data");
        dirty_percent = 50;
    endtask

    task automatic wait_for_put(input bit [39:0] addr, input int limit = 2000);
        longint start = cycle;
        bit     found = 1'b0;
        while (!found) begin
            @(posedge core_clk);
            foreach (put_log[i]) begin
                if (put_log[i][39:0] == addr) begin
                    found = 1'b1;
                end
            end
            if (cycle - start > limit) begin
                fail($sformatf("no put of line %h within %0d cycles", addr, limit));
                return;
            end
        end
    endtask

    task automatic wait_puts(input int count, input int limit = 2000);
        longint start = cycle;
        while (put_log.size() < count) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail($sformatf("%0d of %0d puts seen within %0d cycles", put_log.size(), count, limit));
                return;
            end
        end
    endtask

    task automatic wait_granted_except(input int count, input int limit = 2000);
        longint start = cycle;
        while (model.outstanding != count || !traffic_idle()) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail($sformatf("%0d requests outstanding, expected %0d", model.outstanding, count));
                return;
            end
        end
    endtask

    // Counterexamples of the protocol models, at the ports. Filling an empty
    // set with A, B1, B2 and B3 makes A the pseudo-LRU victim of B4.
    task automatic race_counterexamples();
        bit [39:0]  a;
        bit [39:0]  b[4];
        bit [39:0]  addrs[$];
        wcb_message b4;
        a = line_at(0, 0, 0);
        for (int i = 0; i < 4; i++) begin
            b[i] = line_at(0, 0, i + 1);
        end
        completion_latency = 60;
        dirty_percent      = 100;

        // CX-1: victim recall against a held GRANT
        addrs = '{a};
        own_lines(addrs);
        put_log.delete();
        completions_held = 1'b1;
        void'(send_evict(a));
        wait_for_put(a);
        void'(send_own(a));
        for (int i = 0; i < 3; i++) begin
            void'(send_own(b[i]));
        end
        wait_granted_except(1);
        model.victim_predicted = 1'b1;
        model.predicted_victim = a;
        b4 = send_own(b[3]);
        wait_cycles(150);
        if (recalls_seen.size() != 0 || !model.expected.exists(response_key(RSP_GRANT, 1'b0, b4.tag))) begin
            fail("CX-1: REQ_OWN B4 was not held back while the GRANT of its victim A was held");
        end
        completions_held = 1'b0;
        wait_quiet(5000, "CX-1");
        for (int i = 0; i < 4; i++) begin
            void'(send_evict(b[i]));
        end
        wait_quiet(5000, "CX-1 clean-up");

        race_snoop_crossings(0);
    endtask

    // CX-2 and CX-3 in one slice, on set 0
    task automatic race_snoop_crossings(input int slice);
        bit [39:0]  a;
        bit [39:0]  b[4];
        bit [39:0]  addrs[$];
        a = line_at(slice, 0, 0);
        for (int i = 0; i < 4; i++) begin
            b[i] = line_at(slice, 0, i + 1);
        end
        completion_latency = 60;
        dirty_percent      = 100;

        // CX-2: EVICT right behind a forwarded SNOOP
        addrs = '{a};
        own_lines(addrs);
        completions_held = 1'b1;
        void'(send_snoop(a));
        void'(send_evict(a));
        wait_cycles(150);
        completions_held = 1'b0;
        wait_quiet(5000, "CX-2");
        reg_expect(counter_address(slice, COUNTER_PROTO_ERRORS), model.count_proto_errors[slice],
                   $sformatf("CX-2 slice %0d PROTO_ERRORS", slice));

        // CX-3: forwarded SNOOP right behind a victim recall
        recalls_seen.delete();
        addrs = '{a, b[0], b[1], b[2]};
        own_lines(addrs);
        model.victim_predicted = 1'b1;
        model.predicted_victim = a;
        void'(send_own(b[3]));
        void'(send_snoop(a));
        wait_quiet(5000, "CX-3");
        for (int i = 0; i < 4; i++) begin
            void'(send_evict(b[i]));
        end
        wait_quiet(5000, "CX-3 clean-up");
        dirty_percent = 50;
    endtask

`include "wcb_seq_slice.svh"

    // Victim recall crossing EVICTs of every line of the set
    task automatic race_crossing_victim();
        fill_set(6, 100, 360);
        void'(send_own(line_at(6, 100, 364)));
        for (int way = 0; way < WAYS; way++) begin
            void'(send_evict(line_at(6, 100, 360 + way)));
        end
        wait_quiet(10000, "victim crossing EVICTs");
    endtask

    // A REQ_OWN parked behind a forwarded recall, a SNOOP behind a held GRANT
    task automatic race_parked();
        bit [39:0] x;
        completion_latency = 300;

        x = line_at(7, 110, 370);
        void'(send_own(x));
        wait_quiet(5000, "parking set-up");
        hold_replies  = 1'b1;
        dirty_percent = 100;
        void'(send_snoop(x));
        wait_cycles(40);
        void'(send_own(x));
        wait_cycles(40);
        hold_replies = 1'b0;
        wait_quiet(10000, "REQ_OWN behind a recall");

        x = line_at(1, 111, 371);
        void'(send_own(x));
        wait_quiet(5000, "parking set-up");
        void'(send_evict(x));
        void'(send_own(x));
        void'(send_snoop(x));
        wait_quiet(10000, "SNOOP behind a held GRANT");
        dirty_percent = 50;
    endtask

    // SNOOP and REQ_OWN parked while every snoop entry of the slice is busy
    task automatic race_entries_full();
        bit [39:0] addrs[$];
        bit [39:0] owned_line;
        for (int set = 0; set < 9; set++) begin
            for (int way = 0; way < WAYS; way++) begin
                addrs.push_back(line_at(5, 120 + set, 380 + way));
            end
        end
        owned_line = line_at(5, 140, 380);
        addrs.push_back(owned_line);
        own_lines(addrs);

        recalls_seen.delete();
        hold_replies = 1'b1;
        for (int set = 0; set < 8; set++) begin
            void'(send_own(line_at(5, 120 + set, 384)));
        end
        wait_recalls(8);
        wait_outstanding(0);
        void'(send_snoop(owned_line));
        void'(send_own(line_at(5, 128, 384)));
        wait_cycles(200);
        if (model.outstanding != 2) begin
            fail($sformatf("%0d requests outstanding while two wait for a snoop entry", model.outstanding));
        end
        hold_replies = 1'b0;
        wait_quiet(10000, "snoop entries full");
    endtask

    // DR-4: victims take every snoop entry, 8 more requests park, then 33
    // evictions at a 2 KB stride arrive ahead of the SNP_RSPs.
    task automatic race_dr4();
        bit [39:0] addrs[$];
        for (int set = 0; set < 16; set++) begin
            for (int way = 0; way < WAYS; way++) begin
                addrs.push_back(line_at(0, set * 4, 400 + way));
            end
        end
        for (int block = 0; block <= 32; block++) begin
            addrs.push_back(line_at(0, block * 4 + 3, 401));
        end
        own_lines(addrs);

        recalls_seen.delete();
        hold_replies = 1'b1;
        for (int set = 0; set < 16; set++) begin
            void'(send_own(line_at(0, set * 4, 404)));
        end
        wait_traffic_idle();
        for (int block = 0; block <= 32; block++) begin
            void'(send_evict(line_at(0, block * 4 + 3, 401)));
        end
        wait_traffic_idle();
        wait_cycles(300);
        if (recalls_seen.size() != 8) begin
            fail($sformatf("%0d victim recalls with 8 snoop entries", recalls_seen.size()));
        end
        hold_replies = 1'b0;
        wait_quiet(20000, "DR-4");
    endtask

    // DR-5: the host asks again for the 8 lines being recalled.
    task automatic race_dr5();
        bit [39:0] addrs[$];
        for (int set = 0; set < 8; set++) begin
            for (int way = 0; way < WAYS; way++) begin
                addrs.push_back(line_at(1, 160 + set, 410 + way));
            end
        end
        own_lines(addrs);

        recalls_seen.delete();
        hold_replies = 1'b1;
        for (int set = 0; set < 8; set++) begin
            void'(send_own(line_at(1, 160 + set, 414)));
        end
        wait_recalls(8);
        wait_outstanding(0);
        for (int i = 0; i < 8; i++) begin
            void'(send_own(recalls_seen[i]));
        end
        wait_cycles(300);
        if (model.outstanding != 8) begin
            fail($sformatf("%0d requests outstanding while 8 are parked", model.outstanding));
        end
        hold_replies = 1'b0;
        wait_quiet(20000, "DR-5");
    endtask

    // DR-8: lines of bank 0 only, into one slice, while that bank drains.
    task automatic race_dr8();
        bit [39:0] addrs[$];
        int        stalls_before;
        int        lines_sent;
        for (int block = 0; block < 48; block++) begin
            addrs.push_back(line_at(2, block * 4, 420));
            addrs.push_back(line_at(2, block * 4 + 2, 420));
        end
        own_lines(addrs);
        completion_latency = 100;

        for (int pass = 0; pass < 2; pass++) begin
            if (pass == 1) begin
                foreach (addrs[i]) begin
                    void'(send_own(addrs[i]));
                end
                wait_quiet(20000, "DR-8 ownership");
                set_control(32'h0000_2000);
            end
            stalls_before = stall_cycles;
            lines_sent    = addrs.size();
            foreach (addrs[i]) begin
                void'(send_evict(addrs[i]));
            end
            wait_quiet(20000, "DR-8");
            $display("NOTE DR-8 %s: %0d bank-0 lines into slice 2 stalled the ingress for %0d cycles",
                     pass == 0 ? "combining" : "COMBINE_EN low", lines_sent, stall_cycles - stalls_before);
        end
        set_control(CONTROL_RESET);
    endtask

    // Two puts of one block leave in the order their groups drained.
    task automatic race_put_order();
        bit [39:0] addrs[$];
        int        first_put;
        int        second_put;
        for (int i = 0; i < 4; i++) begin
            addrs.push_back(line_at(3, 200 + i, 430));
        end
        own_lines(addrs);
        completion_latency = 150;
        put_log.delete();
        void'(send_evict(addrs[0]));
        void'(send_evict(addrs[1]));
        void'(send_snoop(addrs[0]));
        wait_cycles(12);
        void'(send_evict(addrs[2]));
        void'(send_evict(addrs[3]));
        wait_quiet(10000, "put order");
        first_put  = -1;
        second_put = -1;
        foreach (put_log[i]) begin
            if (put_log[i][39:0] == addrs[0]) begin
                first_put = i;
            end
            if (put_log[i][39:0] <= addrs[2] && put_log[i][39:0] + put_log[i][41:40] >= addrs[2]) begin
                second_put = i;
            end
        end
        if (first_put < 0 || second_put < 0 || first_put > second_put) begin
            fail($sformatf("put of the first group (position %0d) not ahead of the second (position %0d)",
                           first_put, second_put));
        end
    endtask

    // A group drains as one put for each contiguous run of its lines.
    task automatic race_put_runs();
        bit [3:0]   patterns[3];
        bit [39:0]  addrs[$];
        bit [39:0]  first;
        bit [3:0]   seen;
        bit [3:0]   expected_starts;
        bit [3:0]   seen_starts;
        patterns = '{4'b1001, 4'b1011, 4'b1101};
        foreach (patterns[p]) begin
            for (int i = 0; i < 4; i++) begin
                if (patterns[p][i]) begin
                    addrs.push_back(line_at(6, (20 + p) * 4 + i, 460));
                end
            end
        end
        own_lines(addrs);
        put_log.delete();
        foreach (addrs[i]) begin
            void'(send_evict(addrs[i]));
        end
        wait_quiet(5000, "contiguous runs");

        // Each run starts after a line that is absent
        foreach (patterns[p]) begin
            first           = line_at(6, (20 + p) * 4, 460);
            expected_starts = patterns[p] & ~{patterns[p][2:0], 1'b0};
            seen            = 4'd0;
            seen_starts     = 4'd0;
            foreach (put_log[i]) begin
                if (put_log[i][39:2] == first[39:2]) begin
                    seen_starts[put_log[i][1:0]] = 1'b1;
                    for (int beat = 0; beat <= put_log[i][41:40]; beat++) begin
                        seen[put_log[i][1:0] + beat] = 1'b1;
                    end
                end
            end
            if (seen != patterns[p] || seen_starts != expected_starts) begin
                fail($sformatf("block with lines %b drained as puts starting at %b, expected %b",
                               patterns[p], seen_starts, expected_starts));
            end
        end
    endtask

    // Two writes of one line in one open group: the later data is put once.
    task automatic race_double_write();
        bit [39:0] x = line_at(4, 210, 440);
        void'(send_own(x));
        wait_quiet(5000, "double write set-up");
        void'(send_evict(x));
        void'(send_evict(x));
        wait_quiet(3000, "double write");
        if (model.line(x).puts_seen != 1) begin
            fail($sformatf("line %h written twice in one open group was put %0d times", x,
                           model.line(x).puts_seen));
        end
    endtask

    // Protocol error rows of the outcome table
    task automatic race_errors();
        bit [39:0] x = line_at(6, 220, 450);
        void'(send_own(x));
        wait_quiet(5000, "error set-up");
        void'(send_own(x));
        void'(send_evict(line_at(6, 221, 451)));
        void'(send_snoop_response(line_at(6, 222, 452), 1'b0));
        void'(send_snoop_response(line_at(6, 223, 453), 1'b1));
        wait_quiet(10000, "protocol errors");
    endtask

    // Two and three EVICTs of one line in one open group, in every slice.
    // Each EVICT gets its own CMP, and the line is put once.
    task automatic race_extra_writes();
        bit [39:0] x;
        bit [39:0] y;
        completion_latency = 30;
        set_control(32'h0000_FF01);

        // Three writes of one line
        for (int slice = 0; slice < SLICES; slice++) begin
            x = block_line(slice, 2000, 1);
            void'(send_evict(block_line(slice, 2000, 0)));
            for (int i = 0; i < 3; i++) begin
                void'(send_evict(x));
            end
        end
        wait_quiet(5000, "three writes of one line");

        // Two lines written twice, in two groups at once
        for (int slice = 0; slice < SLICES; slice++) begin
            x = block_line(slice, 2001, 2);
            y = block_line(slice, 2002, 3);
            void'(send_evict(x));
            void'(send_evict(y));
            void'(send_evict(x));
            void'(send_evict(y));
            void'(send_evict(block_line(slice, 2001, 0)));
        end
        wait_quiet(5000, "two lines written twice");

        // A line written twice stays in its open group while other puts of
        // the slice complete.
        for (int slice = 0; slice < SLICES; slice++) begin
            x = block_line(slice, 2003, 2);
            void'(send_evict(x));
            void'(send_evict(x));
        end
        for (int block = 0; block < 6; block++) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                for (int position = 0; position < 4; position++) begin
                    void'(send_evict(block_line(slice, 2010 + block, position)));
                end
            end
        end
        wait_quiet(5000, "a written-twice line beside other puts");

        for (int slice = 0; slice < SLICES; slice++) begin
            x = block_line(slice, 2000, 1);
            y = block_line(slice, 2003, 2);
            if (model.line(x).puts_seen != 1 || model.line(y).puts_seen != 1) begin
                fail($sformatf("slice %0d: lines written more than once in one open group put %0d and %0d times",
                               slice, model.line(x).puts_seen, model.line(y).puts_seen));
            end
        end
        set_control(CONTROL_RESET);
        completion_latency = 120;
    endtask

    // A full group table drains an old group for a new block, well before
    // the age limit would. Which group is the oldest to the cycle is not
    // fixed, so any of the 32 open blocks may be put. Then every group of
    // the slice takes all four lines.
    task automatic race_group_table();
        wcb_message late;
        wcb_message oldest;
        bit [39:0]  first;
        bit [39:0]  last;
        set_control(32'h0000_FF01);
        for (int slice = 0; slice < SLICES; slice++) begin
            put_log.delete();
            put_log_cycles.delete();
            oldest = send_evict(block_line(slice, 2100, 0));
            for (int block = 1; block < 32; block++) begin
                void'(send_evict(block_line(slice, 2100 + block, 0)));
            end
            late = send_evict(block_line(slice, 2132, 0));
            wait_traffic_idle();
            while (cycle < late.cycle + 120) begin
                @(posedge core_clk);
            end
            first = block_line(slice, 2100, 0);
            last  = block_line(slice, 2131, 0);
            if (put_log.size() == 0) begin
                fail($sformatf("slice %0d: no group drained within 120 cycles of a block arriving at a full group table",
                               slice));
            end else if (slice == 0 || slice == SLICES - 1) begin
                $display("NOTE slice %0d: first put %0d cycles after the first of 32 blocks", slice,
                         put_log_cycles[0] - oldest.cycle);
            end
            if (put_log.size() != 0 && put_log_cycles[0] >= oldest.cycle + 255) begin
                // Only the need for a group can drain one this early, because
                // no group has gone 255 cycles (AGE_LIMIT) without a line.
                fail($sformatf("slice %0d: first put %0d cycles after the first line, where a full group table should have drained a group before AGE_LIMIT",
                               slice, put_log_cycles[0] - oldest.cycle));
            end
            foreach (put_log[i]) begin
                if (put_log[i][39:0] < first || put_log[i][39:0] > last || put_log[i][41:40] != 2'd0) begin
                    fail($sformatf("slice %0d: put at line %h is not one of the open groups", slice, put_log[i][39:0]));
                end
            end

            for (int position = 1; position < 4; position++) begin
                for (int block = 1; block <= 32; block++) begin
                    void'(send_evict(block_line(slice, 2100 + block, position)));
                end
            end
            wait_quiet(5000, "full group table");
        end
        set_control(CONTROL_RESET);
    endtask

    // A line of a block whose old group has drained and completed opens a
    // new group, with COMBINE_EN high and low.
    task automatic race_group_again();
        for (int pass = 0; pass < 2; pass++) begin
            if (pass == 1) begin
                set_control(32'h0000_2000);
            end
            for (int slice = 0; slice < SLICES; slice++) begin
                void'(send_evict(block_line(slice, 2200 + pass, 0)));
            end
            wait_quiet(3000, "first line of a block");
            for (int slice = 0; slice < SLICES; slice++) begin
                void'(send_evict(block_line(slice, 2200 + pass, 1)));
                void'(send_evict(block_line(slice, 2200 + pass, 0)));
            end
            wait_quiet(3000, "same block after its group completed");
            for (int slice = 0; slice < SLICES; slice++) begin
                for (int position = 0; position < 4; position++) begin
                    void'(send_evict(block_line(slice, 2202 + pass, position)));
                end
            end
            wait_quiet(3000, "four lines of one block");
        end
        set_control(CONTROL_RESET);
    endtask

    // EVICT right behind a forwarded SNOOP of the line, in every slice. The EVICT answers the snoop, so no error.
    task automatic race_snoop_evict();
        bit [39:0] addrs[$];
        for (int slice = 0; slice < SLICES; slice++) begin
            addrs.push_back(line_at(slice, 230 + slice, 460));
        end
        own_lines(addrs);
        dirty_percent = 100;
        foreach (addrs[i]) begin
            void'(send_snoop(addrs[i]));
            void'(send_evict(addrs[i]));
        end
        wait_quiet(5000, "EVICT behind a SNOOP");
        dirty_percent = 50;
        for (int slice = 0; slice < SLICES; slice++) begin
            reg_expect(counter_address(slice, COUNTER_PROTO_ERRORS), model.count_proto_errors[slice],
                       $sformatf("slice %0d PROTO_ERRORS after EVICT behind a SNOOP", slice));
        end
    endtask

    // Groups of two runs (lines 0, 1 and 3) while fabric credits are scarce
    // and the group table is reused, in every slice.
    task automatic race_split_reuse();
        credit_percent = 30;
        for (int block = 0; block < 32; block++) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                void'(send_evict(block_line(slice, 2300 + block, 0)));
                void'(send_evict(block_line(slice, 2300 + block, 1)));
                void'(send_evict(block_line(slice, 2300 + block, 3)));
            end
        end
        wait_quiet(10000, "two runs with scarce credits");
        credit_percent = 100;
    endtask

    // Cycle of the first beat of the first put that carries a line and
    // starts in or after a given cycle, or -1 when there is none.
    function automatic longint put_cycle_of(bit [39:0] addr, longint from_cycle);
        foreach (put_log[i]) begin
            if (put_log_cycles[i] >= from_cycle && put_log[i][39:0] <= addr
                && put_log[i][39:0] + 40'(put_log[i][41:40]) >= addr) begin
                return put_log_cycles[i];
            end
        end
        return -1;
    endfunction

    // A group drains at once when a GRANT or a recall's CMP waits on one of
    // its lines (Specification, section 4.2, rule 2; Interface Definition,
    // section 4.2), and when a second EVICT of a line joins the group that
    // already holds the line's EVICT (Interface Definition, section 4.3). In
    // every slice one line of each of three blocks is evicted into a group of
    // its own with AGE_LIMIT at 255. Then a SNOOP of the first line (a held
    // recall CMP), a REQ_OWN of the second (a held GRANT) and a second EVICT
    // of the third must each bring that line's put within DRAIN_LIMIT cycles
    // of their handshake. A group left to its age would drain 255 cycles
    // after its line joined it.
    task automatic race_forced_drain();
        localparam int DRAIN_LIMIT = 64;
        string      cause[3];
        bit [39:0]  lines[3][SLICES];
        bit [39:0]  owned[$];
        wcb_message evicts[3][SLICES];
        wcb_message triggers[3][SLICES];
        longint     put_cycle;
        longint     latest;
        longint     slowest[3];
        int         late[3];
        cause = '{"a SNOOP of the line, whose CMP is held", "a REQ_OWN of the line, whose GRANT is held",
                  "a second EVICT of the line"};
        completion_latency = 30;
        set_control(32'h0000_FF01);
        for (int kind = 0; kind < 3; kind++) begin
            slowest[kind] = 0;
            late[kind]    = 0;
            for (int slice = 0; slice < SLICES; slice++) begin
                lines[kind][slice] = block_line(slice, 2400 + kind, 1);
                owned.push_back(lines[kind][slice]);
            end
        end
        own_lines(owned);
        put_log.delete();
        put_log_cycles.delete();
        for (int slice = 0; slice < SLICES; slice++) begin
            for (int kind = 0; kind < 3; kind++) begin
                evicts[kind][slice] = send_evict(lines[kind][slice]);
            end
        end
        wait_traffic_idle();
        wait_cycles(16);
        if (put_log.size() != 0) begin
            fail($sformatf("a group drained within 16 cycles of its only line with AGE_LIMIT at 255 (line %h)",
                           put_log[0][39:0]));
        end
        for (int slice = 0; slice < SLICES; slice++) begin
            triggers[0][slice] = send_snoop(lines[0][slice]);
            triggers[1][slice] = send_own(lines[1][slice]);
            triggers[2][slice] = send_evict(lines[2][slice]);
        end
        wait_traffic_idle();
        latest = 0;
        for (int kind = 0; kind < 3; kind++) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                if (triggers[kind][slice].cycle > latest) begin
                    latest = triggers[kind][slice].cycle;
                end
            end
        end
        while (cycle <= latest + DRAIN_LIMIT) begin
            @(posedge core_clk);
        end
        for (int kind = 0; kind < 3; kind++) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                put_cycle = put_cycle_of(lines[kind][slice], evicts[kind][slice].cycle);
                if (put_cycle < 0 || put_cycle - triggers[kind][slice].cycle > DRAIN_LIMIT) begin
                    fail($sformatf("slice %0d: line %h not put within %0d cycles of %s (AGE_LIMIT 255)",
                                   slice, lines[kind][slice], DRAIN_LIMIT, cause[kind]));
                    late[kind]++;
                end else if (put_cycle - triggers[kind][slice].cycle > slowest[kind]) begin
                    slowest[kind] = put_cycle - triggers[kind][slice].cycle;
                end
            end
            if (late[kind] == 0) begin
                $display("NOTE forced drain after %s: put at most %0d cycles after its handshake",
                         cause[kind], slowest[kind]);
            end
        end
        wait_quiet(5000, "forced drains");
        set_control(CONTROL_RESET);
        completion_latency = 120;
    endtask

    // +skip=NAME leaves one case out while another is being diagnosed.
    function automatic bit race_selected(string name);
        string skipped;
        if ($value$plusargs("skip=%s", skipped) && skipped == name) begin
            $display("NOTE race case %s skipped", name);
            return 1'b0;
        end
        $display("NOTE race case %s from cycle %0d", name, cycle);
        return 1'b1;
    endfunction

    task automatic test_races();
        completion_latency = 120;
        start_block(1'b1);
        if (race_selected("counterexamples")) race_counterexamples();
        if (race_selected("crossings")) begin
            for (int slice = 1; slice < SLICES; slice++) begin
                race_snoop_crossings(slice);
            end
        end
        slice_sequences();
        if (race_selected("dr3")) race_dr3();
        if (race_selected("dr2")) race_dr2();
        if (race_selected("crossing_victim")) race_crossing_victim();
        if (race_selected("parked")) race_parked();
        if (race_selected("entries_full")) race_entries_full();
        if (race_selected("dr4")) race_dr4();
        if (race_selected("dr5")) race_dr5();
        if (race_selected("dr8")) race_dr8();
        if (race_selected("put_order")) race_put_order();
        if (race_selected("put_runs")) race_put_runs();
        if (race_selected("errors")) race_errors();
        if (race_selected("double_write")) race_double_write();
        if (race_selected("extra_writes")) race_extra_writes();
        if (race_selected("group_table")) race_group_table();
        if (race_selected("group_again")) race_group_again();
        if (race_selected("snoop_evict")) race_snoop_evict();
        if (race_selected("split_reuse")) race_split_reuse();
        if (race_selected("forced_drain")) race_forced_drain();
        evict_all_owned();
        check_counters();
    endtask

    // ========================================================================
    // Run: core reset alone
    // ========================================================================

    task automatic test_core_reset();
        bit [39:0]  addrs[$];
        bit [31:0]  value;
        bit         ok;
        longint     ack_time;
        longint     release_time;

        completion_latency = 300;
        start_block(1'b0);

        for (int round = 0; round < 3; round++) begin
            set_control(32'h0000_1001);
            addrs.delete();
            for (int i = 0; i < 96; i++) begin
                addrs.push_back(40'(4096 * (round + 1) + i));
            end
            own_lines(addrs);

            // Evictions in flight, puts waiting for completions, held GRANTs,
            // and recall responses waiting on the port
            ready_mode = READY_LOW;
            for (int i = 0; i < 4; i++) begin
                void'(send_snoop(line_at(i, 9, 990 + round)));
            end
            foreach (addrs[i]) begin
                void'(send_evict(addrs[i]));
            end
            for (int i = 0; i < 8; i++) begin
                void'(send_own(addrs[i * 8]));
            end
            wait_cycles(60 + round * 90);
            if (hrsp_valid !== 1'b1) begin
                fail($sformatf("round %0d: no response waiting on the port when the core reset came", round));
            end
            ready_mode = READY_ALWAYS;

            if (round == 1) begin
                // A register read made during the reset is held until it ends
                core_reset_request = 1'b1;
                wait_cycles(4);
                fork
                    begin
                        reg_access(1'b0, REG_CONTROL, 32'd0, value, ok, 5000);
                        ack_time = longint'($time);
                    end
                    begin
                        wait_cycles(40);
                        core_release_request = 1'b1;
                        release_time = longint'($time);
                        @(posedge core_clk);
                        wait_ready(null);
                    end
                join
                if (ok && ack_time <= release_time) begin
                    fail("register read acknowledged while the core domain was in reset");
                end
                if (ok && value !== CONTROL_RESET) begin
                    fail($sformatf("register read held over a core reset returned %h, expected %h", value,
                                   CONTROL_RESET));
                end
                void'(send_own(line_at(2, 5, 77)));
            end else begin
                junk_in_reset = 1'b1;
                core_reset_pulse(20 + round * 30, 1'b1);
                junk_in_reset = 1'b0;
            end

            // Reset values
            reg_expect(REG_ID, ID_VALUE, "ID");
            reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL after core reset");
            wait_quiet(10000, "after core reset");
            check_status();
            reg_expect(REG_REQ_LIMIT_ERRORS, 32'd0, "REQ_LIMIT_ERRORS after core reset");
            for (int slice = 0; slice < SLICES; slice++) begin
                reg_expect(counter_address(slice, COUNTER_LINES), model.count_lines[slice],
                           $sformatf("slice %0d LINES after core reset", slice));
            end
            evict_all_owned();
        end
        check_slice_counters(2);
        check_status();
    endtask

    // ========================================================================
    // Run: register reset alone
    // ========================================================================

    task automatic test_reg_reset();
        bit [31:0]  value;
        bit         ok;
        bit [31:0]  distinct = 32'h0000_3701;
        longint     accepted_before;
        longint     accepted_in_reset = 0;

        completion_latency = 200;
        completion_jitter  = 100;
        gap_percent        = 20;
        start_block(1'b0);
        set_control(distinct);

        fork
            random_traffic(9000);
            begin
                for (int offset = 0; offset < 8; offset++) begin
                    // A read in progress when the register domain resets
                    @(posedge reg_clk);
                    reg_req   <= #1 1'b1;
                    reg_we    <= #1 1'b0;
                    reg_addr  <= #1 REG_CONTROL;
                    repeat (offset) @(posedge reg_clk);
                    accepted_before = ingress_count;
                    reg_rst_n <= #1 1'b0;
                    reg_req   <= #1 1'b0;
                    repeat (5) @(posedge reg_clk);
                    accepted_in_reset += ingress_count - accepted_before;

                    // First cycle after the reset
                    reg_rst_n <= #1 1'b1;
                    reg_req   <= #1 1'b1;
                    reg_we    <= #1 1'b0;
                    reg_addr  <= #1 REG_ID;
                    value = 32'd0;
                    ok    = 1'b0;
                    for (int wait_edges = 0; wait_edges < 40 && !ok; wait_edges++) begin
                        @(posedge reg_clk);
                        if (reg_ack === 1'b1) begin
                            ok    = 1'b1;
                            value = reg_rdata;
                        end
                    end
                    reg_req <= #1 1'b0;
                    if (!ok) begin
                        fail($sformatf("request in the first cycle after a register reset (offset %0d) got no reg_ack",
                                       offset));
                    end else if (value !== ID_VALUE) begin
                        fail($sformatf("request after a register reset read %h, expected ID %h", value, ID_VALUE));
                    end
                    while (reg_ack !== 1'b0) begin
                        @(posedge reg_clk);
                    end

                    // A write cut by the reset takes effect or not, nothing else
                    if (offset == 3) begin
                        @(posedge reg_clk);
                        reg_req   <= #1 1'b1;
                        reg_we    <= #1 1'b1;
                        reg_addr  <= #1 REG_CONTROL;
                        reg_wdata <= #1 32'h0000_3801;
                        repeat (2) @(posedge reg_clk);
                        reg_rst_n <= #1 1'b0;
                        reg_req   <= #1 1'b0;
                        repeat (4) @(posedge reg_clk);
                        reg_rst_n <= #1 1'b1;
                        repeat (2) @(posedge reg_clk);
                        reg_read(REG_CONTROL, value);
                        if (value !== distinct && value !== 32'h0000_3801) begin
                            fail($sformatf("CONTROL reads %h after a write cut by a register reset", value));
                        end
                        set_control(distinct);
                    end
                    repeat (20) @(posedge reg_clk);
                end
                reg_expect(REG_CONTROL, distinct, "CONTROL after register resets");
            end
        join
        $display("NOTE %0d ingress messages taken while the register domain was in reset", accepted_in_reset);
        if (accepted_in_reset == 0) begin
            fail("traffic stopped while the register domain was in reset");
        end
        gap_percent       = 0;
        completion_jitter = 0;
        evict_all_owned();
        check_slice_counters(1);
        check_slice_counters(6);
        reg_expect(REG_REQ_LIMIT_ERRORS, model.req_limit_errors, "REQ_LIMIT_ERRORS");
    endtask

    // ========================================================================
    // Run: registers
    // ========================================================================

    task automatic test_registers();
        bit [15:0]  unmapped[$];
        bit [39:0]  addrs[$];
        bit [31:0]  value;
        bit [31:0]  saved;
        bit         ok;
        wcb_message lone;
        realtime    request_time;
        real        read_ns;
        real        step_ns;
        real        offset_ns;
        realtime    reset_time;
        realtime    ack_time;
        bit         access_done;
        int         in_window = 0;
        wcb_message lone_lines[SLICES];
        int         lone_put;
        int         granted_beats;

        completion_latency = 80;
        start_block(1'b0);

        // Identity and control
        reg_expect(REG_ID, ID_VALUE, "ID");
        reg_write(REG_ID, 32'hFFFF_FFFF);
        reg_expect(REG_ID, ID_VALUE, "ID after a write");
        reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL reset value");
        reg_write(REG_CONTROL, 32'hFFFF_FFFF);
        reg_expect(REG_CONTROL, CONTROL_MASK, "CONTROL with every bit written");
        reg_write(REG_CONTROL, 32'h0000_0000);
        reg_expect(REG_CONTROL, 32'h0000_0000, "CONTROL cleared");
        set_control(CONTROL_RESET);
        wait_cycles(50);
        check_status();
        reg_expect(REG_REQ_LIMIT_ERRORS, 32'd0, "REQ_LIMIT_ERRORS reset value");

        // Unmapped addresses
        unmapped = '{16'h0014, 16'h0018, 16'h0040, 16'h00FC, 16'h0200, 16'h1000, 16'h8000, 16'hFFFC};
        foreach (unmapped[i]) begin
            reg_write(unmapped[i], 32'hA5A5_5A5A);
            reg_expect(unmapped[i], 32'd0, "unmapped address");
        end
        reg_write(counter_address(0, 6), 32'hFFFF_FFFF);
        reg_write(counter_address(7, 7), 32'hFFFF_FFFF);
        reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL after writes to unmapped addresses");

        // Counters after traffic of every kind
        random_traffic(2000);
        evict_all_owned();
        check_counters();
        for (int slice = 0; slice < SLICES; slice++) begin
            reg_expect(counter_address(slice, 6), 32'd0, "slice counter offset 0x18");
            reg_expect(counter_address(slice, 7), 32'd0, "slice counter offset 0x1C");
        end
        check_status();
        reg_write(counter_address(2, COUNTER_LINES), 32'h1234_5678);
        reg_expect(counter_address(2, COUNTER_LINES), model.count_lines[2], "LINES after a write");
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        check_status();

        // COUNTER_CLEAR
        reg_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
        reg_expect(counter_address(3, COUNTER_LINES), model.count_lines[3], "LINES after writing 0 to bit 0 of COUNTER_CLEAR");
        reg_write(REG_COUNTER_CLEAR, 32'h0000_0001);
        model.clear_counters();
        check_counters();

        // COMBINE_EN low: every line alone
        set_control(32'h0000_2000);
        addrs.delete();
        for (int i = 0; i < 64; i++) begin
            addrs.push_back(40'(20000 + i));
        end
        own_lines(addrs);
        foreach (addrs[i]) begin
            void'(send_evict(addrs[i]));
        end
        wait_quiet(10000, "COMBINE_EN low");
        set_control(CONTROL_RESET);

        // AGE_LIMIT: a lone line waits for it, and 0 behaves as 1
        set_control(32'h0000_C801);
        addrs.delete();
        addrs.push_back(line_at(4, 50, 600));
        addrs.push_back(line_at(5, 50, 600));
        own_lines(addrs);
        // Only the outcome is judged, with wide margins on when it happens.
        put_log.delete();
        put_log_cycles.delete();
        lone = send_evict(addrs[0]);
        wait_quiet(5000, "AGE_LIMIT 200");
        if (put_log.size() != 1) begin
            fail("lone line not put with AGE_LIMIT 200");
        end else if (put_log_cycles[0] - lone.cycle < 100) begin
            fail($sformatf("lone line put %0d cycles after arrival with AGE_LIMIT 200",
                           put_log_cycles[0] - lone.cycle));
        end
        set_control(32'h0000_0001);
        put_log.delete();
        put_log_cycles.delete();
        lone = send_evict(addrs[1]);
        wait_quiet(5000, "AGE_LIMIT 0");
        if (put_log.size() != 1) begin
            fail("lone line not put with AGE_LIMIT 0");
        end else if (put_log_cycles[0] - lone.cycle > 100) begin
            fail($sformatf("lone line put %0d cycles after arrival with AGE_LIMIT 0",
                           put_log_cycles[0] - lone.cycle));
        end

        // AGE_LIMIT 64: a lone line in every slice
        set_control(32'h0000_4001);
        addrs.delete();
        for (int slice = 0; slice < SLICES; slice++) begin
            addrs.push_back(line_at(slice, 52, 601));
        end
        own_lines(addrs);
        put_log.delete();
        put_log_cycles.delete();
        foreach (addrs[i]) begin
            lone_lines[i] = send_evict(addrs[i]);
        end
        wait_quiet(3000, "AGE_LIMIT 64 in every slice");
        foreach (addrs[i]) begin
            lone_put = -1;
            foreach (put_log[j]) begin
                if (put_log[j][39:0] == addrs[i]) begin
                    lone_put = j;
                end
            end
            if (lone_put < 0) begin
                fail($sformatf("lone line of slice %0d not put with AGE_LIMIT 64", i));
            end else if (put_log_cycles[lone_put] - lone_lines[i].cycle < 40
                         || put_log_cycles[lone_put] - lone_lines[i].cycle > 200) begin
                fail($sformatf("lone line of slice %0d put %0d cycles after arrival with AGE_LIMIT 64", i,
                               put_log_cycles[lone_put] - lone_lines[i].cycle));
            end
        end
        set_control(CONTROL_RESET);
        check_slice_counters(4);

        // 300 credits with no put: the block holds 255 and loses the rest
        wait_quiet(3000, "before extra credits");
        u_checker.overflow_allowed = 1'b1;
        extra_credits = 300;
        wait_cycles(320);
        u_checker.overflow_allowed = 1'b0;
        check_status();
        credits_held = 1'b1;
        put_log.delete();
        for (int i = 0; i < 320; i++) begin
            void'(send_evict(40'(24000 + i)));
        end
        wait_cycles(1500);
        granted_beats = 0;
        foreach (put_log[i]) begin
            granted_beats += put_log[i][41:40] + 1;
        end
        $display("NOTE %0d beats sent on 255 credits", granted_beats);
        if (granted_beats > 255) begin
            fail($sformatf("%0d beats sent after 300 credits with no put, at most 255 may be", granted_beats));
        end
        // The fabric drops the credits the block lost, so the count stays
        // below the saturation that a put in flight would blur.
        credit_pool  = credit_pool - 127;
        credits_held = 1'b0;
        wait_quiet(5000, "after extra credits");
        check_status();

        // DR-9: core reset in the acknowledge window of a read. The reset
        // moves across the read in 12 steps, from before the request to
        // after its reg_ack.
        saved = 32'h0000_4501;
        set_control(saved);
        fork
            reg_read(REG_CONTROL, value);
            begin
                @(posedge reg_req);
                request_time = $realtime;
                @(posedge reg_ack);
                read_ns = $realtime - request_time;
            end
        join
        step_ns = (read_ns + 15.0) / 12.0;
        $display("NOTE register read takes %0.1f ns from reg_req to reg_ack", read_ns);
        for (int step = 0; step < 12; step++) begin
            set_control(saved);
            @(posedge reg_clk);
            while (reg_ack !== 1'b0) begin
                @(posedge reg_clk);
            end
            offset_ns = step * step_ns - 10.0;
            access_done = 1'b0;
            fork
                begin
                    reg_access(1'b0, REG_CONTROL, 32'd0, value, ok, 6000);
                    access_done = 1'b1;
                end
                begin
                    // The request rises on the next register clock edge.
                    #(reg_period_ns + offset_ns);
                    reset_time = $realtime;
                    core_reset_pulse(12, 1'b0);
                end
                begin
                    while (reg_ack !== 1'b1 && !access_done) begin
                        @(posedge reg_clk);
                    end
                    ack_time = $realtime;
                end
            join
            if (!ok) begin
                fail($sformatf("read with a core reset %0.1f ns after the request got no reg_ack", offset_ns));
            end else if (value !== saved && value !== CONTROL_RESET) begin
                fail($sformatf("read with a core reset %0.1f ns after the request returned %h", offset_ns, value));
            end else if (value === saved && ack_time > reset_time) begin
                in_window++;
            end
        end
        $display("NOTE %0d of 12 reads were performed before a core reset and acknowledged after it", in_window);
        if (in_window == 0) begin
            fail("no core reset fell between the core's acknowledge and reg_ack");
        end
        reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL after the core resets");
        wait_quiet(5000, "after DR-9");
        check_status();
    endtask

    // ========================================================================
    // Run: backpressure and starvation
    // ========================================================================

    // Every slice holds 16 CMPs when hrsp_ready rises, and the columns are
    // served in round-robin order, so each column gets a quarter of the
    // first responses. Six of 32 leaves room for the FIFOs' refill.
    function automatic void check_column_turns(int count);
        int turns[4];
        for (int column = 0; column < 4; column++) begin
            turns[column] = 0;
        end
        for (int i = 0; i < count && i < response_slices.size(); i++) begin
            turns[response_slices[i] / 2]++;
        end
        $display("NOTE first %0d responses after the hrsp stall by column: %0d %0d %0d %0d", count,
                 turns[0], turns[1], turns[2], turns[3]);
        for (int column = 0; column < 4; column++) begin
            if (turns[column] < 6) begin
                fail($sformatf("column %0d sent %0d of the first %0d responses after the hrsp stall, though every column had CMPs waiting",
                               column, turns[column], count));
            end
        end
    endfunction

    task automatic test_backpressure();
        bit [39:0]  addrs[$];
        wcb_message probes[2];
        longint     start_count;
        int         latency;
        completion_latency = 150;
        completion_jitter  = 150;
        start_block(1'b0);

        // Host response stalls
        ready_mode = READY_STRETCH;
        random_traffic(3000);
        evict_all_owned();
        ready_mode = READY_ALWAYS;

        // Credits withheld until put entries and groups fill
        for (int i = 0; i < 128; i++) begin
            addrs.push_back(40'(40000 + i));
        end
        for (int block = 0; block < 48; block++) begin
            addrs.push_back(line_at(4, block * 4 + 1, 700));
        end
        own_lines(addrs);
        credits_held = 1'b1;
        foreach (addrs[i]) begin
            void'(send_evict(addrs[i]));
        end
        wait_cycles(1500);
        $display("NOTE credits withheld: %0d messages still queued, ingress stalled %0d cycles",
                 traffic.size(), stall_cycles);
        credits_held = 1'b0;
        wait_quiet(20000, "credits withheld");

        // Completions delayed
        addrs.delete();
        for (int i = 0; i < 256; i++) begin
            addrs.push_back(40'(50000 + i));
        end
        own_lines(addrs);
        completion_latency = 1500;
        completion_jitter  = 500;
        foreach (addrs[i]) begin
            void'(send_evict(addrs[i]));
        end
        for (int i = 0; i < 8; i++) begin
            void'(send_own(addrs[i * 32]));
        end
        wait_quiet(30000, "completions delayed");
        completion_latency = 150;

        // Every snoop and parking entry of slice 6 in use
        addrs.delete();
        for (int set = 0; set < 16; set++) begin
            for (int way = 0; way < WAYS; way++) begin
                addrs.push_back(line_at(6, 180 + set, 710 + way));
            end
        end
        own_lines(addrs);
        recalls_seen.delete();
        hold_replies = 1'b1;
        for (int set = 0; set < 16; set++) begin
            void'(send_own(line_at(6, 180 + set, 714)));
        end
        wait_cycles(400);
        hold_replies = 1'b0;
        wait_quiet(20000, "snoop and parking entries full");

        // Completions of 16 puts per slice back to back while hrsp is held
        addrs.delete();
        for (int block = 0; block < PUT_ENTRIES; block++) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                addrs.push_back(block_line(slice, 3000 + block, block % 4));
            end
        end
        own_lines(addrs);
        put_log.delete();
        completions_held = 1'b1;
        ready_mode       = READY_LOW;
        foreach (addrs[i]) begin
            void'(send_evict(addrs[i]));
        end
        wait_puts(addrs.size(), 3000);
        completions_held = 1'b0;
        wait_cycles(400);
        response_slices.delete();
        log_responses = 1'b1;
        ready_mode = READY_ALWAYS;
        wait_quiet(10000, "completions while hrsp is held");
        log_responses = 1'b0;
        check_column_turns(32);

        // Round robin over the response columns: a SNOOP of an absent line
        // in one column meets sustained CMPs of the other three.
        ready_mode    = READY_RANDOM;
        ready_percent = 50;
        completion_latency = 40;
        completion_jitter  = 0;
        for (int column = 0; column < 4; column++) begin
            start_count = ingress_count;
            for (int block = 0; block < 24; block++) begin
                for (int slice = 0; slice < SLICES; slice++) begin
                    if (slice / 2 != column) begin
                        for (int position = 0; position < 4; position++) begin
                            void'(send_evict(block_line(slice, 3100 + column * 24 + block, position)));
                        end
                    end
                end
            end
            while (ingress_count - start_count < 150) begin
                @(posedge core_clk);
            end
            for (int side = 0; side < 2; side++) begin
                probes[side] = send_snoop(line_at(column * 2 + side, 240 + column, 900));
                void'(traffic.pop_back());
                traffic.push_front(probes[side]);
            end
            wait_quiet(10000, "response round robin");
            for (int side = 0; side < 2; side++) begin
                latency = int'(response_first_cycle[response_key(RSP_CMP, 1'b1, probes[side].tag)]
                               - probes[side].cycle);
                $display("NOTE column %0d slice %0d: CMP of an absent line after %0d cycles under contention",
                         column, column * 2 + side, latency);
                if (latency > 200) begin
                    fail($sformatf("slice %0d CMP waited %0d cycles while the other columns kept hrsp busy",
                                   column * 2 + side, latency));
                end
            end
        end
        ready_mode = READY_ALWAYS;
        completion_latency = 150;
        completion_jitter  = 150;

        // Everything random at once
        ready_mode      = READY_RANDOM;
        ready_percent   = 40;
        credit_percent  = 30;
        gap_percent     = 10;
        completion_jitter = 600;
        random_traffic(3000);
        evict_all_owned();
        check_slice_counters(4);
        check_slice_counters(6);
        reg_expect(REG_REQ_LIMIT_ERRORS, model.req_limit_errors, "REQ_LIMIT_ERRORS");
    endtask

    // ========================================================================
    // Run: protocol errors and the request limit
    // ========================================================================

    task automatic test_errors();
        bit [39:0]  addrs[$];
        bit [39:0]  x;
        bit [31:0]  value;

        completion_latency = 100;
        start_block(1'b0);

        // Outcome table errors
        x = line_at(0, 12, 800);
        void'(send_own(x));
        wait_quiet(5000, "error set-up");
        void'(send_own(x));
        void'(send_evict(line_at(1, 12, 801)));
        void'(send_snoop_response(line_at(2, 12, 802), 1'b0));
        void'(send_snoop_response(line_at(3, 12, 803), 1'b1));
        wait_quiet(10000, "protocol errors");
        for (int slice = 0; slice < 4; slice++) begin
            reg_expect(counter_address(slice, COUNTER_PROTO_ERRORS), model.count_proto_errors[slice],
                       $sformatf("slice %0d PROTO_ERRORS", slice));
        end

        // Request limit: 8 parked requests, then more beyond the rule
        for (int set = 0; set < 16; set++) begin
            for (int way = 0; way < WAYS; way++) begin
                addrs.push_back(line_at(7, 30 + set, 810 + way));
            end
        end
        own_lines(addrs);
        recalls_seen.delete();
        hold_replies = 1'b1;
        for (int set = 0; set < 16; set++) begin
            void'(send_own(line_at(7, 30 + set, 814)));
        end
        wait_outstanding(8);
        wait_cycles(100);
        reg_read(REG_STATUS, value);
        if (value[19:16] != 4'd8) begin
            fail($sformatf("STATUS shows %0d requests outstanding, expected 8", value[19:16]));
        end
        limit_requests = 1'b0;
        void'(send_own(line_at(0, 70, 820)));
        wait_cycles(30);
        void'(send_snoop(line_at(1, 70, 821)));
        wait_cycles(30);
        void'(send_snoop(line_at(2, 70, 822)));
        wait_cycles(200);
        limit_requests = 1'b1;
        reg_expect(REG_REQ_LIMIT_ERRORS, 32'd3, "REQ_LIMIT_ERRORS after three requests beyond the rule");
        if (model.req_limit_errors != 3) begin
            fail($sformatf("testbench counted %0d requests beyond the rule, expected 3", model.req_limit_errors));
        end
        hold_replies = 1'b0;
        evict_all_owned();
        check_counters();
        check_status();

        // COUNTER_CLEAR clears the error counts too
        reg_write(REG_COUNTER_CLEAR, 32'd1);
        model.clear_counters();
        reg_expect(REG_REQ_LIMIT_ERRORS, 32'd0, "REQ_LIMIT_ERRORS after COUNTER_CLEAR");
        for (int slice = 0; slice < SLICES; slice++) begin
            reg_expect(counter_address(slice, COUNTER_PROTO_ERRORS), 32'd0,
                       $sformatf("slice %0d PROTO_ERRORS after COUNTER_CLEAR", slice));
        end

        // EVICT twice without ownership, both into one open group
        x = line_at(4, 12, 804);
        void'(send_evict(x));
        void'(send_evict(x));
        wait_quiet(3000, "EVICT twice");
        check_slice_counters(4);
    endtask

    // ========================================================================
    // Run: random mix
    // ========================================================================

    task automatic test_random();
        bit [31:0] control;
        start_block(1'b1);
        noise               = 1'b1;
        gap_percent         = rng.range(0, 30);
        ready_mode          = READY_RANDOM;
        ready_percent       = rng.range(50, 95);
        credit_percent      = rng.range(40, 100);
        credit_pool_size    = rng.range(8, 200);
        credit_return_delay = rng.range(1, 20);
        completion_latency  = rng.range(20, 400);
        completion_jitter   = rng.range(0, 600);
        reply_delay_max     = rng.range(2, 60);
        random_sets         = rng.range(3, 10);
        random_uppers       = rng.range(5, 9);
        $display("NOTE random settings: gap %0d, ready %0d, credits %0d of %0d, latency %0d+%0d, sets %0d",
                 gap_percent, ready_percent, credit_percent, credit_pool_size, completion_latency,
                 completion_jitter, random_sets);

        for (int epoch = 0; epoch < 3; epoch++) begin
            control        = CONTROL_RESET;
            control[15:8]  = 8'(rng.range(0, 60));
            control[0]     = epoch != 1 || rng.chance(50);
            set_control(control);
            random_traffic(2500);
            wait_quiet(40000, "random epoch");
            expect_no_protocol_errors();
        end
        evict_all_owned();
        check_counters();
        check_status();
    endtask

    `include "wcb_seq_review.svh"
    `include "wcb_seq_groups.svh"

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        longint unsigned seed;
        real             watchdog_us;

        seed        = 1;
        watchdog_us = 200.0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        rng = new(seed);
        void'($value$plusargs("trace_set=%d", model.trace_key));
        void'($value$plusargs("first_credit_cycle=%d", first_credit_cycle));

        fork
            begin
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
                model.dump_pending();
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        case (test_name)
            "workload":     test_workload();
            "streams":      test_streams();
            "snoop":        test_snoop();
            "races":        test_races();
            "core_reset":   test_core_reset();
            "reg_reset":    test_reg_reset();
            "registers":    test_registers();
            "backpressure": test_backpressure();
            "errors":       test_errors();
            "random":       test_random();
            "review":       test_review();
            "groups":       test_groups();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
