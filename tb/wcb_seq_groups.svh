// ============================================================================
// wcb_seq_groups.svh  Group table sequences and the groups run
// ============================================================================

    localparam int GROUPS_RISE    = 0;
    localparam int GROUPS_EXHAUST = 1;

    int group_errors[2] = '{0, 0};

    // Every scenario prints its own first errors, whatever the other one did.
    function automatic void groups_fail(int scenario, string text);
        string name = "group table exhaustion";
        if (scenario == GROUPS_RISE) begin
            name = "COMBINE_EN rising inside a block";
        end
        bench_errors++;
        group_errors[scenario]++;
        if (group_errors[scenario] <= 12) begin
            $display("ERROR cycle %0d: %s: %s", cycle, name, text);
        end
    endfunction

    function automatic wcb_message send_evict_at(bit [39:0] addr, longint due);
        wcb_message message = send_evict(addr);
        message.due = due;
        return message;
    endfunction

    // ========================================================================
    // COMBINE_EN rising inside a block
    // ========================================================================

    // Core cycles from a reg_clk edge to the first line of slice 0. The
    // CONTROL write is raised at the next reg_clk edge and reaches the
    // slices while the middle slices take their lines.
    localparam int RISE_OFFSET = 4;

    // Every slice takes lines 1, 2 and 0 of one block on consecutive
    // ingress cycles, slice after slice, while the write that sets
    // COMBINE_EN lands. Three trials move the lines by one cycle against
    // the write, so that in one of them a slice sees the write between its
    // second and third line. Line 0 of another block of each slice is put
    // with combining off before each trial, so an old row of a group holds
    // other data.
    task automatic groups_enable_rise();
        int          positions[3] = '{1, 2, 0};
        int          block = 2600;
        wcb_message  lines[SLICES][3];
        longint      first_due;
        bit [39:0]   line;
        int          combined[SLICES];
        string       pattern;
        int          beats;
        int          cmps;

        completion_latency = 20;
        count_cmps         = 1'b1;
        for (int shift = 0; shift < 3; shift++) begin
            set_control(32'h0000_2000);
            for (int slice = 0; slice < SLICES; slice++) begin
                void'(send_evict(block_line(slice, block, 0)));
            end
            wait_quiet(2000, "line 0 of another block, combining off");
            block++;

            // Lines at a fixed distance from the register write. The model
            // takes combined puts from the start of the write, which lands
            // before reg_ack returns.
            put_log.delete();
            put_log_cycles.delete();
            model.combine_enabled = 1'b1;
            fork
                begin
                    @(posedge reg_clk);
                    reg_write(REG_CONTROL, 32'h0000_2001);
                end
                begin
                    @(posedge reg_clk);
                    first_due = cycle + RISE_OFFSET + shift;
                    for (int slice = 0; slice < SLICES; slice++) begin
                        for (int i = 0; i < 3; i++) begin
                            line = block_line(slice, block, positions[i]);
                            lines[slice][i] = send_evict_at(line, first_due);
                            watched_lines[line] = lines[slice][i].data;
                        end
                    end
                end
            join
            wait_quiet(2000, "COMBINE_EN rising inside a block");

            // Each line put once with its own data, each EVICT answered once
            pattern = "";
            for (int slice = 0; slice < SLICES; slice++) begin
                if (lines[slice][1].cycle != lines[slice][0].cycle + 1
                    || lines[slice][2].cycle != lines[slice][1].cycle + 1) begin
                    fail($sformatf("testbench: the lines of slice %0d did not reach the ingress on consecutive cycles",
                                   slice));
                end
                for (int i = 0; i < 3; i++) begin
                    line  = lines[slice][i].addr;
                    beats = watched_beats.exists(line) ? watched_beats[line] : 0;
                    cmps  = eviction_cmps.exists(lines[slice][i].tag) ? eviction_cmps[lines[slice][i].tag] : 0;
                    if (beats != 1) begin
                        groups_fail(GROUPS_RISE, $sformatf("trial %0d, slice %0d: line %0d of block %h put %0d times",
                                                           shift, slice, line[1:0], line[39:2], beats));
                    end
                    if (watched_wrong.exists(line)) begin
                        groups_fail(GROUPS_RISE, $sformatf("trial %0d, slice %0d: line %0d of block %h put with data of another line",
                                                           shift, slice, line[1:0], line[39:2]));
                    end
                    if (cmps != 1) begin
                        groups_fail(GROUPS_RISE, $sformatf("trial %0d, slice %0d: EVICT of line %0d of block %h answered by %0d CMP of kind 0",
                                                           shift, slice, line[1:0], line[39:2], cmps));
                    end
                end
                combined[slice] = 0;
                foreach (put_log[i]) begin
                    if (put_log[i][39:2] == lines[slice][0].addr[39:2] && put_log[i][41:40] != 0) begin
                        combined[slice] = 1;
                    end
                end
                pattern = {pattern, combined[slice] ? "C" : "-"};
            end
            $display("NOTE COMBINE_EN rising, trial %0d from cycle %0d: combined by slice %s", shift, first_due, pattern);

            // The write must land inside the lines of the trial.
            if (combined[0] || !combined[SLICES - 1]) begin
                fail($sformatf("testbench: in trial %0d the CONTROL write landed outside the lines (combined by slice %s)",
                               shift, pattern));
            end
            block++;
        end
        set_control(CONTROL_RESET);
        count_cmps = 1'b0;
    endtask

    // ========================================================================
    // Group table exhaustion
    // ========================================================================

    localparam int EXHAUST_FIRST    = 24;
    localparam int EXHAUST_PROBE    = 8;
    localparam int EXHAUST_SETTLE   = 28;
    localparam int EXHAUST_AGE      = 255;

    int          exhaust_slice[2];
    int          exhaust_block = 2700;
    wcb_message  exhaust_opened[2][$];
    bit          exhaust_active[2];
    longint      exhaust_next[2];
    bit          exhaust_reported[2];

    function automatic void exhaust_open(int s, longint due);
        exhaust_opened[s].push_back(send_evict_at(block_line(exhaust_slice[s], exhaust_block, 0), due));
        exhaust_block++;
    endfunction

    // Drains so far in one slice, which must be the oldest groups. Returns
    // their number, and reports a wrong one once a round.
    function automatic int exhaust_drains(int s, string step);
        int    drained = 0;
        int    position;
        bit    taken[$];
        string order = "";
        bit    wrong = 1'b0;
        for (int i = 0; i < exhaust_opened[s].size(); i++) begin
            taken.push_back(1'b0);
        end
        foreach (put_log[i]) begin
            if (put_log[i][50:48] != exhaust_slice[s]) begin
                continue;
            end
            position = -1;
            for (int j = 0; j < exhaust_opened[s].size(); j++) begin
                if (exhaust_opened[s][j].addr == put_log[i][39:0]) begin
                    position = j;
                end
            end
            if (position < 0 || put_log[i][41:40] != 0 || taken[position]) begin
                wrong = 1'b1;
                order = {order, $sformatf(" line %h", put_log[i][39:0])};
            end else begin
                taken[position] = 1'b1;
                order = {order, $sformatf(" %0d", position)};
            end
            drained++;
        end
        for (int i = 0; i < drained && i < taken.size(); i++) begin
            if (!taken[i]) begin
                wrong = 1'b1;
            end
        end
        if (wrong && !exhaust_reported[s]) begin
            exhaust_reported[s] = 1'b1;
            groups_fail(GROUPS_EXHAUST, $sformatf("%s, slice %0d: groups drained in opening order%s, expected 0 to %0d",
                                                  step, exhaust_slice[s], order, drained - 1));
        end
        return drained;
    endfunction

    // Two slices open count groups each with one line, 1 to 5 cycles apart
    // and merged by time. None may drain.
    task automatic exhaust_fill(int first_slice, int second_slice, int count, string step);
        longint times[$];
        int     owners[$];
        int     position;
        exhaust_slice = '{first_slice, second_slice};
        put_log.delete();
        put_log_cycles.delete();
        for (int s = 0; s < 2; s++) begin
            exhaust_opened[s].delete();
            exhaust_reported[s] = 1'b0;
            exhaust_next[s]     = cycle + 4 + s;
            for (int i = 0; i < count; i++) begin
                position = times.size();
                while (position > 0 && times[position - 1] > exhaust_next[s]) begin
                    position--;
                end
                times.insert(position, exhaust_next[s]);
                owners.insert(position, s);
                exhaust_next[s] += rng.range(1, 5);
            end
        end
        foreach (times[i]) begin
            exhaust_open(owners[i], times[i]);
        end
        wait_traffic_idle(1000);
        wait_cycles(EXHAUST_SETTLE);
        for (int s = 0; s < 2; s++) begin
            if (exhaust_drains(s, step) != 0) begin
                groups_fail(GROUPS_EXHAUST, $sformatf("%s, slice %0d: a group drained with %0d groups open",
                                                      step, exhaust_slice[s], count));
            end
        end
    endtask

    // Latency of the first drain after the table filled, for the log
    function automatic void exhaust_note_latency(int s, int table_size, string step);
        if (table_size >= exhaust_opened[s].size()) begin
            return;
        end
        foreach (put_log[i]) begin
            if (put_log[i][50:48] == exhaust_slice[s]) begin
                $display("NOTE %s, slice %0d: first drain put %0d cycles after block %0d", step, exhaust_slice[s],
                         put_log_cycles[i] - exhaust_opened[s][table_size].cycle, table_size);
                return;
            end
        end
    endfunction

    // 24 groups fit any table of 24 to 32. Further blocks follow 8 cycles
    // apart until a group drains, and the blocks still open then give the
    // table's size.
    task automatic exhaust_size(output int table_size);
        int drains;
        int sizes[2];
        exhaust_fill(1, 6, EXHAUST_FIRST, "first 24 blocks");
        exhaust_active = '{1'b1, 1'b1};
        exhaust_next   = '{cycle + 2, cycle + 2 + EXHAUST_PROBE / 2};
        while (exhaust_active[0] || exhaust_active[1]) begin
            @(posedge core_clk);
            for (int s = 0; s < 2; s++) begin
                if (exhaust_active[s] && exhaust_drains(s, "sizing the table") != 0) begin
                    exhaust_active[s] = 1'b0;
                end else if (exhaust_active[s] && cycle >= exhaust_next[s]) begin
                    if (exhaust_opened[s].size() >= 40) begin
                        groups_fail(GROUPS_EXHAUST, $sformatf("slice %0d drained no group for %0d blocks",
                                                              exhaust_slice[s], exhaust_opened[s].size()));
                        exhaust_active[s] = 1'b0;
                    end else begin
                        exhaust_open(s, cycle + 2);
                        exhaust_next[s] = cycle + EXHAUST_PROBE;
                    end
                end
            end
        end
        wait_cycles(2 * EXHAUST_SETTLE);
        for (int s = 0; s < 2; s++) begin
            drains   = exhaust_drains(s, "sizing the table");
            sizes[s] = exhaust_opened[s].size() - drains;
            $display("NOTE group table exhaustion: slice %0d drained %0d groups for %0d blocks, so it holds %0d groups",
                     exhaust_slice[s], drains, exhaust_opened[s].size(), sizes[s]);
            exhaust_note_latency(s, sizes[s], "group table sizing");
        end
        table_size = sizes[0];
        if (sizes[0] != sizes[1] || table_size < 24 || table_size > 32) begin
            groups_fail(GROUPS_EXHAUST, $sformatf("slices %0d and %0d hold %0d and %0d groups, expected one size of 24 to 32",
                                                  exhaust_slice[0], exhaust_slice[1], sizes[0], sizes[1]));
            table_size = 24;
        end
    endtask

    // Full tables, then a new block in each slice while the oldest open
    // group stays younger than the age limit. A slice must hold exactly
    // table_size groups 28 to 34 cycles after each new block's handshake,
    // when the next one is sent.
    task automatic exhaust_round(int first_slice, int second_slice, int table_size, output int new_blocks);
        int          drains;
        int          open_groups;
        wcb_message  last;
        new_blocks = 0;
        exhaust_fill(first_slice, second_slice, table_size, "full table");
        exhaust_active = '{1'b1, 1'b1};
        exhaust_next   = '{cycle + 2, cycle + 2 + EXHAUST_SETTLE / 2};
        while (exhaust_active[0] || exhaust_active[1]) begin
            @(posedge core_clk);
            for (int s = 0; s < 2; s++) begin
                last = exhaust_opened[s][exhaust_opened[s].size() - 1];
                if (!exhaust_active[s] || cycle < exhaust_next[s] || last.cycle < 0
                    || cycle < last.cycle + EXHAUST_SETTLE) begin
                    continue;
                end
                drains      = exhaust_drains(s, "one new block at a time");
                open_groups = exhaust_opened[s].size() - drains;
                exhaust_next[s] = cycle + rng.range(EXHAUST_SETTLE, EXHAUST_SETTLE + 6);
                if (open_groups != table_size) begin
                    groups_fail(GROUPS_EXHAUST, $sformatf("slice %0d holds %0d groups %0d cycles after a new block, expected %0d",
                                                          exhaust_slice[s], open_groups, cycle - last.cycle, table_size));
                    exhaust_active[s] = 1'b0;
                end else if (exhaust_next[s] + 8 > exhaust_opened[s][drains + 1].cycle + EXHAUST_AGE) begin
                    exhaust_active[s] = 1'b0;
                end else begin
                    exhaust_open(s, cycle + 1);
                    new_blocks++;
                end
            end
        end
        for (int s = 0; s < 2; s++) begin
            exhaust_note_latency(s, table_size, "group table exhaustion");
        end
    endtask

    // With AGE_LIMIT at 255 and no line joining, only a new block can drain
    // a group, and each must drain exactly the oldest. The table's size is
    // found first, then three pairs of slices take one new block at a time.
    task automatic groups_exhaustion();
        int table_size;
        int new_blocks;
        int total = 0;
        completion_latency = 20;
        set_control(32'h0000_FF01);
        exhaust_size(table_size);
        wait_quiet(2000, "groups left by the sizing");
        for (int pair = 0; pair < 3; pair++) begin
            exhaust_round(2 - pair, 5 + pair, table_size, new_blocks);
            total += new_blocks;
        end
        $display("NOTE group table exhaustion: %0d new blocks into full tables of %0d groups", total, table_size);
        wait_quiet(2000, "groups left by the full tables");
        set_control(CONTROL_RESET);
    endtask

    // ========================================================================
    // Run: group table
    // ========================================================================

    task automatic test_groups();
        start_block(1'b0);
        groups_enable_rise();
        groups_exhaustion();
        $display("NOTE group table errors: %0d with COMBINE_EN rising, %0d at exhaustion",
                 group_errors[GROUPS_RISE], group_errors[GROUPS_EXHAUST]);
    endtask
