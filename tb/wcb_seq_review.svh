// ============================================================================
// wcb_seq_review.svh  Sequences for the second design review's cases
// ============================================================================

    // ========================================================================
    // Host response acceptance
    // ========================================================================

    // The link controller takes every host response within a bounded time,
    // whatever ing_ready does. The bench's host never looks at the ingress,
    // and its longest deliberate stall is well below this bound.
    localparam int HOST_RESPONSE_BOUND = 4096;

    int  response_wait = 0;
    bit  host_waits_ingress = 1'b0;

    initial begin
        host_waits_ingress = $test$plusargs("host_waits_ingress");
    end

    always @(posedge core_clk) begin
        if (link_in_reset || hrsp_valid !== 1'b1 || hrsp_ready === 1'b1) begin
            response_wait = 0;
        end else begin
            response_wait++;
            if (response_wait == HOST_RESPONSE_BOUND) begin
                fail($sformatf("host response waited %0d cycles for hrsp_ready", HOST_RESPONSE_BOUND));
            end
        end
    end

    // A link controller that breaks the rule, for the record of what then
    // happens: it takes no response while an ingress message waits. It acts
    // at the falling edge, after the host model has set hrsp_ready.
    always @(negedge core_clk) begin
        if (host_waits_ingress && ing_valid === 1'b1 && ing_ready !== 1'b1) begin
            hrsp_ready <= 1'b0;
        end
    end

    // ========================================================================
    // Fabric credits from the first permitted cycle
    // ========================================================================

    // The fabric model holds exactly one four-beat put's worth of credits
    // and starts them in the first cycle the interface definition permits.
    // A credit lost at the start shows in STATUS and leaves no put of four
    // beats possible.
    task automatic review_credits(input string step);
        bit [39:0] addrs[$];
        int        full_puts;
        wait_quiet(2000, step);
        check_status();
        if (block_credits != 4) begin
            fail($sformatf("%s: the block holds %0d credits, the fabric sent 4", step, block_credits));
        end
        for (int position = 0; position < 4; position++) begin
            addrs.push_back(block_line(3, 900, position));
        end
        own_lines(addrs);
        full_puts = model.put_lengths[3];
        foreach (addrs[i]) begin
            void'(send_evict(addrs[i]));
        end
        wait_quiet(1000, {step, ", put of four beats on four credits"});
        if (model.put_lengths[3] != full_puts + 1) begin
            fail($sformatf("%s: the block's four lines left as %0d puts of four beats", step,
                           model.put_lengths[3] - full_puts));
        end
        check_status();
    endtask

    // ========================================================================
    // Both slices of a column with a response at once
    // ========================================================================

    // In every column the north slice holds a GRANT behind its EVICT's put,
    // and the south slice gets a REQ_OWN. The REQ_OWN moves one cycle per
    // trial against the release of the completions, so that the two GRANTs
    // become ready at the same edge in some trial. Their order at hrsp must
    // change within the sweep.
    task automatic review_columns();
        bit [39:0]  north[4];
        bit [39:0]  south[4];
        bit [39:0]  addrs[$];
        wcb_message held[4];
        wcb_message fresh[4];
        int         order;
        bit         south_first[4];
        bit         north_first[4];
        completion_latency = 12;
        completion_jitter  = 0;
        for (int column = 0; column < 4; column++) begin
            south_first[column] = 1'b0;
            north_first[column] = 1'b0;
        end

        for (int offset = 2; offset <= 10; offset++) begin
            addrs.delete();
            for (int column = 0; column < 4; column++) begin
                north[column] = line_at(2 * column, 130 + offset, 600);
                south[column] = line_at(2 * column + 1, 130 + offset, 600);
                addrs.push_back(north[column]);
            end
            own_lines(addrs);

            put_log.delete();
            completions_held = 1'b1;
            foreach (north[column]) begin
                void'(send_evict(north[column]));
            end
            wait_puts(4, 500);
            foreach (north[column]) begin
                held[column] = send_own(north[column]);
            end
            wait_traffic_idle(500);
            wait_cycles(12);

            if (offset < 0) begin
                foreach (south[column]) begin
                    fresh[column] = send_own(south[column]);
                end
                wait_cycles(-offset);
                completions_held = 1'b0;
            end else begin
                completions_held = 1'b0;
                wait_cycles(offset);
                foreach (south[column]) begin
                    fresh[column] = send_own(south[column]);
                end
            end
            wait_quiet(2000, "GRANTs of both slices of a column");

            for (int column = 0; column < 4; column++) begin
                order = int'(response_first_cycle[response_key(RSP_GRANT, 1'b0, fresh[column].tag)]
                             - response_first_cycle[response_key(RSP_GRANT, 1'b0, held[column].tag)]);
                $display("NOTE column %0d offset %0d: south GRANT %0d cycles after the held north GRANT",
                         column, offset, order);
                if (order < 0) begin
                    south_first[column] = 1'b1;
                end else begin
                    north_first[column] = 1'b1;
                end
            end
        end

        for (int column = 0; column < 4; column++) begin
            if (!south_first[column] || !north_first[column]) begin
                fail($sformatf("column %0d: the GRANTs of its two slices never passed each other", column));
            end
        end
    endtask

    // ========================================================================
    // Put of a line whose bank write is still pending
    // ========================================================================

    // One slice drains puts from one bank back to back, then takes EVICT A
    // on that bank and REQ_OWN A at once, which drains A's group at once.
    // The put of A must carry the EVICT's data, not the row's old contents.
    task automatic review_bank_order();
        bit [31:0] modes[2];
        bit [39:0] lines[$];
        bit [39:0] a;
        int        slice;
        int        block = 2400;
        modes = '{32'h0000_0401, 32'h0000_2000};
        completion_latency = 20;

        for (int bank = 0; bank < 2; bank++) begin
            slice = 4 + bank;
            lines.delete();
            for (int pass = 0; pass < 6; pass++) begin
                lines.push_back(line_at(slice, 160 + 2 * pass + bank, 610));
            end
            own_lines(lines);

            for (int pass = 0; pass < 6; pass++) begin
                set_control(modes[pass % 2]);
                a = lines[pass];

                // One-line puts of the bank, then whole blocks
                for (int filler = 0; filler < 2 + pass; filler++) begin
                    void'(send_evict(block_line(slice, block, bank)));
                    block++;
                end
                for (int position = 0; position < 4; position++) begin
                    void'(send_evict(block_line(slice, block, position)));
                end
                block++;
                void'(send_evict(block_line(slice, block, 2 + bank)));
                block++;

                void'(send_evict(a));
                void'(send_own(a));
                wait_quiet(2000, $sformatf("bank %0d put behind its pending write", bank));
            end
        end
        set_control(CONTROL_RESET);
    endtask

    // ========================================================================
    // Run: second review
    // ========================================================================

    task automatic test_review();
        credit_pool_size = 4;
        completion_latency = 40;
        start_block(1'b0);
        review_credits("power-up");

        // Credits for the directed cases
        extra_credits = 124;
        review_columns();
        review_bank_order();

        reg_expect(counter_address(4, COUNTER_PUTS), model.counter(4, COUNTER_PUTS), "slice 4 PUTS");
        reg_expect(counter_address(5, COUNTER_PUTS), model.counter(5, COUNTER_PUTS), "slice 5 PUTS");

        core_reset_pulse(20, 1'b0);
        review_credits("core reset alone");
    endtask
