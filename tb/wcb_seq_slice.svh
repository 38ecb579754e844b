// ============================================================================
// wcb_seq_slice.svh  Slice sequences for victims, combining and parking
// ============================================================================

    // ========================================================================
    // Victim order of one set
    // ========================================================================

    // An empty set is filled in way order and then takes five more lines,
    // one at a time. Tree pseudo-LRU updated on every fill makes ways 0, 2,
    // 1, 3 and 0 the victims, and the reference model checks each recall
    // against the line held in that way.
    task automatic slice_victim_order();
        int        victim_ways[5] = '{0, 2, 1, 3, 0};
        bit [39:0] way_lines[WAYS];
        bit [39:0] addrs[$];
        bit [39:0] newcomer;

        for (int way = 0; way < WAYS; way++) begin
            way_lines[way] = line_at(0, 150, 500 + way);
            addrs.push_back(way_lines[way]);
        end
        own_lines(addrs);

        for (int step = 0; step < 5; step++) begin
            newcomer = line_at(0, 150, 504 + step);
            model.victim_predicted = 1'b1;
            model.predicted_victim = way_lines[victim_ways[step]];
            void'(send_own(newcomer));
            wait_quiet(5000, "victim order");
            way_lines[victim_ways[step]] = newcomer;
        end
        evict_all_owned();
    endtask

    // ========================================================================
    // Combining off while the group table fills
    // ========================================================================

    // With COMBINE_EN low every line leaves as its own put. Completions are
    // withheld, so once the 16 put entries are taken the lines stay in
    // closed groups until every group of the table is in use. The lines come
    // block by block on consecutive cycles, so most groups open with a line
    // that the next line of its block follows at once. The two passes start
    // at different positions, so each group opens with two positions. Each
    // slice runs on its own.
    task automatic slice_combine_off();
        bit [39:0] line;
        int        lines_sent[bit [37:0]];
        int        puts_seen[bit [37:0]];

        set_control(32'h0000_2000);
        put_log.delete();
        for (int slice = 0; slice < SLICES; slice++) begin
            for (int pass = 0; pass < 2; pass++) begin
                completions_held = 1'b1;
                for (int position = 3 - pass; position < 40 + pass; position++) begin
                    line = block_line(slice, 2400 + 20 * pass + position / 4, position % 4);
                    lines_sent[line[39:2]]++;
                    void'(send_evict(line));
                end
                wait_traffic_idle();
                wait_cycles(60);
                completions_held = 1'b0;
                wait_quiet(5000, "combining off");
            end
        end

        foreach (put_log[i]) begin
            puts_seen[put_log[i][39:2]]++;
        end
        foreach (lines_sent[block]) begin
            if (!puts_seen.exists(block) || puts_seen[block] != lines_sent[block]) begin
                fail($sformatf("%0d lines of the block at line %h left as %0d puts with COMBINE_EN low",
                               lines_sent[block], {block, 2'b00}, puts_seen.exists(block) ? puts_seen[block] : 0));
            end
        end
        set_control(CONTROL_RESET);
    endtask

    // ========================================================================
    // Parked SNOOP of an owned line while every snoop entry is busy
    // ========================================================================

    // A SNP_RSP with data for an owned line that has no snoop entry is a
    // protocol error that leaves the line owned with its data in the block.
    // A SNOOP of it that finds no free snoop entry parks as a SNOOP, so once
    // an entry frees it must be forwarded (SNOOP kind 0), not completed.
    task automatic slice_parked_snoop();
        bit [39:0] addrs[$];
        bit [39:0] owned_line = line_at(0, 170, 610);

        for (int set = 0; set < 8; set++) begin
            for (int way = 0; way < WAYS; way++) begin
                addrs.push_back(line_at(0, 160 + set, 600 + way));
            end
        end
        addrs.push_back(owned_line);
        own_lines(addrs);

        // Victim recalls take all 8 snoop entries
        recalls_seen.delete();
        hold_replies = 1'b1;
        for (int set = 0; set < 8; set++) begin
            void'(send_own(line_at(0, 160 + set, 604)));
        end
        wait_recalls(8);
        wait_outstanding(0);

        completions_held = 1'b1;
        void'(send_snoop_response(owned_line, 1'b1));
        wait_cycles(60);
        void'(send_snoop(owned_line));
        wait_cycles(100);
        if (model.outstanding != 1) begin
            fail($sformatf("%0d requests outstanding while a SNOOP waits for a snoop entry", model.outstanding));
        end

        hold_replies = 1'b0;
        wait_cycles(150);
        completions_held = 1'b0;
        wait_quiet(10000, "SNOOP parked on the snoop entries");
        evict_all_owned();
    endtask

    // ========================================================================
    // Arrival order of two parked requests of one line
    // ========================================================================

    // Held GRANTs of two other lines take parking entries 0 and 1, so the
    // REQ_OWN and SNOOP of line A park in entries 2 and 3 behind A's victim
    // recall. The recall's data makes the replayed REQ_OWN hold its GRANT,
    // and the younger SNOOP must stay parked until that GRANT is sent.
    task automatic slice_park_order();
        bit [39:0] addrs[$];
        bit [39:0] set_lines[WAYS];
        bit [39:0] held_lines[2];

        for (int way = 0; way < WAYS; way++) begin
            set_lines[way] = line_at(0, 180, 620 + way);
            addrs.push_back(set_lines[way]);
        end
        held_lines[0] = line_at(0, 181, 630);
        held_lines[1] = line_at(0, 182, 631);
        addrs.push_back(held_lines[0]);
        addrs.push_back(held_lines[1]);
        own_lines(addrs);

        // Recall of way 0, answered with data later
        dirty_percent = 100;
        hold_replies  = 1'b1;
        recalls_seen.delete();
        model.victim_predicted = 1'b1;
        model.predicted_victim = set_lines[0];
        void'(send_own(line_at(0, 180, 624)));
        wait_recalls(1);
        wait_outstanding(0);
        void'(send_evict(set_lines[1]));

        completions_held = 1'b1;
        foreach (held_lines[i]) begin
            void'(send_evict(held_lines[i]));
            void'(send_own(held_lines[i]));
        end
        wait_cycles(60);
        void'(send_own(set_lines[0]));
        void'(send_snoop(set_lines[0]));
        wait_cycles(60);

        hold_replies = 1'b0;
        wait_cycles(150);
        completions_held = 1'b0;
        wait_quiet(10000, "two requests parked on one line");
        dirty_percent = 50;
        evict_all_owned();
    endtask

    // ========================================================================
    // All slice cases
    // ========================================================================

    task automatic slice_sequences();
        if (race_selected("victim_order")) slice_victim_order();
        if (race_selected("combine_off")) slice_combine_off();
        if (race_selected("parked_snoop")) slice_parked_snoop();
        if (race_selected("park_order")) slice_park_order();
    endtask
