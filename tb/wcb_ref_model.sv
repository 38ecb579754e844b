// ============================================================================
// wcb_ref_model.sv  Transaction-level reference model and scoreboard
// ============================================================================

class wcb_ref_model;

    // ========================================================================
    // State
    // ========================================================================

    longint          cycle;
    int              errors;
    int              error_limit;
    bit              combine_enabled;

    wcb_line_record  lines[bit [39:0]];
    int              occupancy[SLICES*SETS];
    int              snoop_entries[SLICES];
    wcb_message      entry_waiters[SLICES][$];
    wcb_expectation  expected[int];
    wcb_expectation  victims[$];
    wcb_line_write   in_flight[$];
    bit              tag_in_flight[128];
    int              writes_open;
    int              parked_count;
    int              parked_in_set[SLICES*SETS];

    // Counters as the block should hold them
    int unsigned     count_lines[SLICES];
    int unsigned     count_requests[SLICES];
    int unsigned     count_snoops[SLICES];
    int unsigned     count_recalls[SLICES];
    int unsigned     count_puts[SLICES];
    int unsigned     count_proto_errors[SLICES];
    int unsigned     req_limit_errors;
    int              outstanding;

    // One set traced for diagnosis, -1 for none
    int              trace_key;

    // Victim that the next full-set REQ_OWN must choose, where a test knows
    // it from the pseudo-LRU order of the fills
    bit              victim_predicted;
    bit [39:0]       predicted_victim;

    // Statistics
    int              put_lengths[4];

    function new();
        errors      = 0;
        error_limit = 40;
        trace_key   = -1;
        reset();
    endfunction

    // Core reset: everything of the core domain starts afresh.
    function void reset();
        lines.delete();
        expected.delete();
        victims.delete();
        in_flight.delete();
        for (int i = 0; i < SLICES*SETS; i++) begin
            occupancy[i]     = 0;
            parked_in_set[i] = 0;
        end
        for (int s = 0; s < SLICES; s++) begin
            snoop_entries[s] = 0;
            entry_waiters[s].delete();
        end
        for (int t = 0; t < 128; t++) begin
            tag_in_flight[t] = 1'b0;
        end
        writes_open      = 0;
        parked_count     = 0;
        victim_predicted = 1'b0;
        combine_enabled  = 1'b1;
        outstanding      = 0;
        req_limit_errors = 0;
        clear_counters();
    endfunction

    function void clear_counters();
        for (int s = 0; s < SLICES; s++) begin
            count_lines[s]        = 0;
            count_requests[s]     = 0;
            count_snoops[s]       = 0;
            count_recalls[s]      = 0;
            count_puts[s]         = 0;
            count_proto_errors[s] = 0;
        end
        req_limit_errors = 0;
    endfunction

    function void fail(string text);
        errors++;
        if (errors <= error_limit) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endfunction

    function wcb_line_record line(bit [39:0] addr);
        if (!lines.exists(addr)) begin
            lines[addr] = new(addr);
        end
        return lines[addr];
    endfunction

    function int open_victims(int key);
        int count = 0;
        foreach (victims[i]) begin
            if (set_key(victims[i].requester) == key) begin
                count++;
            end
        end
        return count;
    endfunction

    function wcb_expectation first_open_victim(int key);
        foreach (victims[i]) begin
            if (set_key(victims[i].requester) == key) begin
                return victims[i];
            end
        end
        return null;
    endfunction

    // A set whose victim is not yet known gives no definite outcome to a
    // request there, so random traffic keeps away from it.
    function bit set_unresolved(bit [39:0] addr);
        int key = set_key(addr);
        if (open_victims(key) != 0) begin
            return 1'b1;
        end
        // A full set parks a request while its victim's GRANT is held, so a
        // GRANT not yet seen leaves the outcome open too.
        foreach (expected[index]) begin
            if (expected[index].rsp_type == RSP_GRANT && set_key(expected[index].addr) == key) begin
                return 1'b1;
            end
        end
        if (parked_in_set[key] != 0) begin
            return 1'b1;
        end
        foreach (entry_waiters[addr[4:2]][i]) begin
            if (set_key(entry_waiters[addr[4:2]][i].addr) == key) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // A parked request is replayed when its line's transaction ends, so no
    // other message of its set may be sent meanwhile in random traffic.
    function bit set_has_parked(bit [39:0] addr);
        return parked_in_set[set_key(addr)] != 0;
    endfunction

    function bit tag_busy(bit [15:0] tag);
        return expected.exists(response_key(RSP_GRANT, 1'b0, tag))
            || expected.exists(response_key(RSP_SNOOP, 1'b0, tag))
            || expected.exists(response_key(RSP_SNOOP, 1'b1, tag))
            || expected.exists(response_key(RSP_CMP, 1'b0, tag))
            || expected.exists(response_key(RSP_CMP, 1'b1, tag));
    endfunction

    function int pending();
        return expected.num() + writes_open + parked_count;
    endfunction

    function void add_expectation(wcb_expectation expectation);
        if (expected.exists(expectation.key())) begin
            fail($sformatf("testbench reused tag %h while %s is still expected",
                           expectation.tag, expected[expectation.key()].describe()));
        end
        expected[expectation.key()] = expectation;
    endfunction

    // GRANT and recall CMP wait for every write of the line still in the block.
    function wcb_expectation expect_response(bit [1:0] rsp_type, bit kind, wcb_message cause,
                                             wcb_line_record record);
        wcb_expectation expectation = new(rsp_type, kind, cause);
        if (rsp_type != RSP_SNOOP) begin
            foreach (record.writes[i]) begin
                expectation.data_before.push_back(record.writes[i]);
            end
            if (expectation.data_before.size() != 0) begin
                expectation.held = 1'b1;
                record.held_responses++;
            end
        end
        record.order.push_back(expectation);
        add_expectation(expectation);
        return expectation;
    endfunction

    function void ambiguous(wcb_message message);
        fail($sformatf("testbench sent %s while the victim of its set was not yet seen, so its outcome is not defined",
                       message.describe()));
    endfunction

    // ========================================================================
    // Ingress
    // ========================================================================

    function void ingress(wcb_message message);
        int slice = message.addr[4:2];
        if (set_key(message.addr) == trace_key) begin
            $display("TRACE cycle %0d in:  %s, set holds %0d", cycle, message.describe(),
                     occupancy[trace_key]);
        end
        case (message.op)
            OP_REQ_OWN: begin
                count_requests[slice]++;
                count_request();
                request(message);
            end
            OP_SNOOP: begin
                count_snoops[slice]++;
                count_request();
                request(message);
            end
            OP_EVICT: begin
                evict(message);
            end
            default: begin
                snoop_response(message);
            end
        endcase
    endfunction

    function void count_request();
        if (outstanding >= REQUEST_LIMIT) begin
            req_limit_errors++;
        end
        outstanding++;
    endfunction

    // A request for a line that already has a parked request parks behind
    // it. A replay keeps its place at the head.
    function void request(wcb_message message, bit replaying = 1'b0);
        wcb_line_record record = line(message.addr);
        if (record.transaction_open()
            || (!replaying && (record.parked.size() != 0 || record.entry_waiting != 0))) begin
            record.parked.push_back(message);
            parked_count++;
            parked_in_set[set_key(message.addr)]++;
            return;
        end
        if (message.op == OP_REQ_OWN) begin
            request_ownership(message, record);
        end else begin
            recall(message, record);
        end
    endfunction

    function void request_ownership(wcb_message message, wcb_line_record record);
        int              slice = message.addr[4:2];
        int              key = set_key(message.addr);
        wcb_expectation  victim_recall = first_open_victim(key);
        wcb_expectation  grant;

        if (victim_recall != null && (record.owned || victim_recall.evicted_candidates.size() != 0)) begin
            ambiguous(message);
        end

        if (record.owned) begin
            count_proto_errors[slice]++;
            grant = expect_response(RSP_GRANT, 1'b0, message, record);
            return;
        end

        if (occupancy[key] >= WAYS) begin
            if (snoop_entries[slice] >= SNOOP_ENTRIES) begin
                entry_waiters[slice].push_back(message);
                record.entry_waiting++;
                parked_count++;
                return;
            end
            snoop_entries[slice]++;
            count_recalls[slice]++;
            victim_recall = new(RSP_SNOOP, 1'b1, message);
            victim_recall.victim = 1'b1;
            add_expectation(victim_recall);
            if (victim_predicted) begin
                victim_predicted = 1'b0;
                victim_recall.predicted = 1'b1;
                take_victim(victim_recall, predicted_victim);
            end else begin
                victims.push_back(victim_recall);
            end
        end else begin
            occupancy[key]++;
        end

        record.owned = 1'b1;
        grant = expect_response(RSP_GRANT, 1'b0, message, record);
    endfunction

    function void recall(wcb_message message, wcb_line_record record);
        int              slice = message.addr[4:2];
        int              key = set_key(message.addr);
        wcb_expectation  expectation;

        if (record.owned && open_victims(key) != 0) begin
            ambiguous(message);
        end

        if (record.owned) begin
            if (snoop_entries[slice] >= SNOOP_ENTRIES) begin
                entry_waiters[slice].push_back(message);
                record.entry_waiting++;
                parked_count++;
                return;
            end
            snoop_entries[slice]++;
            record.owned           = 1'b0;
            occupancy[key]--;
            record.snoop_open      = 1'b1;
            record.snoop_forwarded = 1'b1;
            record.snoop_tag       = message.tag;
            expectation = expect_response(RSP_SNOOP, 1'b0, message, record);
        end else begin
            expectation = expect_response(RSP_CMP, 1'b1, message, record);
        end
    endfunction

    function void evict(wcb_message message);
        int              slice = message.addr[4:2];
        int              key = set_key(message.addr);
        wcb_line_record  record = line(message.addr);
        wcb_line_write   write;
        wcb_expectation  cmp;
        wcb_expectation  victim_recall;

        count_lines[slice]++;

        if (record.owned) begin
            record.owned = 1'b0;
            victim_recall = first_open_victim(key);
            // An owned line of a set whose victim is unknown may already be
            // that victim. The set count is settled when the recall is seen.
            if (victim_recall != null && message.addr != victim_recall.requester) begin
                if (open_victims(key) > 1) begin
                    ambiguous(message);
                end
                victim_recall.evicted_candidates.push_back(message.addr);
            end else begin
                occupancy[key]--;
            end
        end else if (!record.snoop_open) begin
            count_proto_errors[slice]++;
        end

        write = new(message.addr, message.data, cycle);
        cmp = new(RSP_CMP, 1'b0, message);
        cmp.data_before.push_back(write);
        write.eviction_cmp = cmp;
        add_expectation(cmp);
        record.writes.push_back(write);
        writes_open++;
    endfunction

    function void snoop_response(wcb_message message);
        int              slice = message.addr[4:2];
        wcb_line_record  record = line(message.addr);
        wcb_line_write   write;
        wcb_expectation  cmp;
        wcb_message      cause;
        wcb_message      waiter;

        if (message.dirty) begin
            count_lines[slice]++;
            write = new(message.addr, message.data, cycle);
            record.writes.push_back(write);
            writes_open++;
        end

        if (!record.snoop_open) begin
            if (record.owned && open_victims(set_key(message.addr)) != 0) begin
                ambiguous(message);
            end
            count_proto_errors[slice]++;
            return;
        end

        record.snoop_open = 1'b0;
        snoop_entries[slice]--;
        if (record.snoop_forwarded) begin
            cause = new(OP_SNOOP, message.addr, record.snoop_tag, 1'b0, 512'd0);
            cmp = expect_response(RSP_CMP, 1'b1, cause, record);
        end

        replay(record);
        while (entry_waiters[slice].size() != 0 && snoop_entries[slice] < SNOOP_ENTRIES) begin
            waiter = entry_waiters[slice].pop_front();
            parked_count--;
            line(waiter.addr).entry_waiting--;
            request(waiter, 1'b1);
            replay(line(waiter.addr));
        end
    endfunction

    function void replay(wcb_line_record record);
        while (record.parked.size() != 0 && !record.transaction_open() && record.entry_waiting == 0) begin
            parked_count--;
            parked_in_set[set_key(record.addr)]--;
            request(record.parked.pop_front(), 1'b1);
        end
    endfunction

    // ========================================================================
    // Host responses
    // ========================================================================

    function void response(bit [95:0] data, longint first_cycle);
        bit [1:0]        rsp_type = data[57:56];
        bit              kind     = data[58];
        bit [15:0]       tag      = data[55:40];
        bit [39:0]       addr     = data[39:0];
        bit [2:0]        slice    = data[61:59];
        int              key;
        wcb_expectation  expectation;
        wcb_line_record  victim_record;

        if (data[95:62] != 0) begin
            fail($sformatf("response bits [95:62] not zero: %h", data));
        end
        if (slice != addr[4:2]) begin
            fail($sformatf("response for line %h names slice %0d", addr, slice));
        end
        if (rsp_type == 2'd3) begin
            fail($sformatf("response of type 3: %h", data));
            return;
        end
        if (rsp_type == RSP_GRANT && kind) begin
            fail($sformatf("GRANT of line %h with kind 1", addr));
        end

        if (set_key(addr) == trace_key) begin
            $display("TRACE cycle %0d out: %s line %h tag %h", first_cycle, response_name(rsp_type, kind),
                     addr, tag);
        end
        key = response_key(rsp_type, kind, tag);
        if (!expected.exists(key)) begin
            fail($sformatf("unexpected %s line %h tag %h", response_name(rsp_type, kind), addr, tag));
            return;
        end
        expectation = expected[key];
        expected.delete(key);

        if (expectation.victim) begin
            victim_record = line(addr);
            foreach (victim_record.order[i]) begin
                if (victim_record.order[i].rsp_type == RSP_GRANT) begin
                    fail($sformatf("victim recall of line %h sent ahead of %s", addr,
                                   victim_record.order[i].describe()));
                end
            end
        end
        if (expectation.victim && expectation.predicted && addr != expectation.addr) begin
            fail($sformatf("victim recall of line %h where the pseudo-LRU order of the fills gives %h",
                           addr, expectation.addr));
            undo_prediction(expectation);
            resolve_victim(expectation, addr);
        end else if (expectation.victim && !expectation.predicted) begin
            resolve_victim(expectation, addr);
        end else if (addr != expectation.addr) begin
            fail($sformatf("%s carries line %h", expectation.describe(), addr));
        end

        check_data_before(expectation, first_cycle);
        if (!expectation.victim && !(rsp_type == RSP_CMP && !kind)) begin
            check_line_order(expectation);
        end

        expectation.seen = 1'b1;
        if (rsp_type == RSP_GRANT || (rsp_type == RSP_CMP && kind)) begin
            outstanding--;
        end

        // The end of a held response ends the transaction.
        if (expectation.held) begin
            line(expectation.addr).held_responses--;
            replay(line(expectation.addr));
        end
    endfunction

    // The predicted victim leaves the directory when the request is decided.
    function void take_victim(wcb_expectation expectation, bit [39:0] addr);
        wcb_line_record record = line(addr);
        if (!record.owned || set_key(addr) != set_key(expectation.requester)) begin
            fail($sformatf("testbench predicted victim %h, which is not in the set of %h", addr,
                           expectation.requester));
        end
        record.owned           = 1'b0;
        record.snoop_open      = 1'b1;
        record.snoop_forwarded = 1'b0;
        expectation.addr       = addr;
    endfunction

    // After a wrong prediction the predicted line is back in the directory.
    function void undo_prediction(wcb_expectation expectation);
        wcb_line_record record = line(expectation.addr);
        record.owned      = 1'b1;
        record.snoop_open = 1'b0;
        replay(record);
    endfunction

    function void resolve_victim(wcb_expectation expectation, bit [39:0] addr);
        int              key = set_key(expectation.requester);
        bit              crossed = 1'b0;
        wcb_line_record  record;

        foreach (victims[i]) begin
            if (victims[i] == expectation) begin
                victims.delete(i);
                break;
            end
        end

        if (set_key(addr) != key || addr == expectation.requester) begin
            fail($sformatf("victim recall of line %h is not a line of the set of %h", addr, expectation.requester));
            return;
        end

        record = line(addr);
        foreach (expectation.evicted_candidates[i]) begin
            if (expectation.evicted_candidates[i] == addr) begin
                crossed = 1'b1;
            end else begin
                occupancy[key]--;
            end
        end
        if (!crossed) begin
            if (!record.owned) begin
                fail($sformatf("victim recall of line %h, which is not in the directory", addr));
            end
            record.owned = 1'b0;
        end
        record.snoop_open      = 1'b1;
        record.snoop_forwarded = 1'b0;
        expectation.addr       = addr;
    endfunction

    function void check_data_before(wcb_expectation expectation, longint first_cycle);
        wcb_line_write write;
        foreach (expectation.data_before[i]) begin
            write = expectation.data_before[i];
            if (write.state != WRITE_DONE || write.done_cycle >= first_cycle) begin
                fail($sformatf("%s sent before the put of the line's data (received cycle %0d) completed",
                               expectation.describe(), write.arrival_cycle));
            end else if (write.eviction_cmp != null && write.eviction_cmp != expectation
                         && !write.eviction_cmp.seen) begin
                fail($sformatf("%s sent before %s", expectation.describe(), write.eviction_cmp.describe()));
            end
        end
    endfunction

    function void check_line_order(wcb_expectation expectation);
        wcb_line_record record = line(expectation.addr);
        if (record.order.size() == 0) begin
            return;
        end
        if (record.order[0] != expectation) begin
            fail($sformatf("%s sent ahead of %s for the same line", expectation.describe(),
                           record.order[0].describe()));
        end
        foreach (record.order[i]) begin
            if (record.order[i] == expectation) begin
                record.order.delete(i);
                break;
            end
        end
    endfunction

    // ========================================================================
    // Fabric puts and completions
    // ========================================================================

    function void put(bit [63:0] header, bit [511:0] beats[$]);
        bit [39:0]       addr = header[39:0];
        int              length = header[41:40];
        int              slice = header[50:48];
        int              put_tag = header[54:48];
        bit [39:0]       line_addr;
        wcb_line_record  record;
        int              match;

        count_puts[slice]++;
        put_lengths[length]++;
        if (set_key(addr) == trace_key) begin
            $display("TRACE cycle %0d put: line %h, %0d beats, tag %h", cycle, addr, length + 1, put_tag);
        end
        if (tag_in_flight[put_tag]) begin
            fail($sformatf("put tag %h sent again before its completion", put_tag));
        end
        tag_in_flight[put_tag] = 1'b1;
        if (!combine_enabled && length != 0) begin
            fail($sformatf("put of %0d beats at line %h while COMBINE_EN is low", length + 1, addr));
        end

        for (int beat = 0; beat < beats.size(); beat++) begin
            line_addr = addr + beat;
            if (!lines.exists(line_addr)) begin
                fail($sformatf("put beat of line %h, which never received data", line_addr));
                continue;
            end
            record = lines[line_addr];
            match = -1;
            for (int i = 0; i < record.writes.size(); i++) begin
                if (record.writes[i].state == WRITE_HELD && record.writes[i].data == beats[beat]) begin
                    match = i;
                    break;
                end
            end
            if (match < 0) begin
                fail($sformatf("put beat of line %h matches no data waiting in the block (lost, stale or repeated)",
                               line_addr));
                continue;
            end
            for (int i = 0; i <= match; i++) begin
                if (record.writes[i].state == WRITE_HELD) begin
                    record.writes[i].state      = WRITE_PUT;
                    record.writes[i].put_tag    = put_tag;
                    in_flight.push_back(record.writes[i]);
                end
            end
            record.puts_seen++;
        end
    endfunction

    function void completion(int put_tag, longint at_cycle);
        wcb_line_write   write;
        wcb_line_record  record;

        if (!tag_in_flight[put_tag]) begin
            fail($sformatf("testbench completed put tag %h, which is not in flight", put_tag));
            return;
        end
        tag_in_flight[put_tag] = 1'b0;
        for (int i = in_flight.size() - 1; i >= 0; i--) begin
            if (in_flight[i].put_tag == put_tag) begin
                write            = in_flight[i];
                write.state      = WRITE_DONE;
                write.done_cycle = at_cycle;
                record = line(write.addr);
                foreach (record.writes[j]) begin
                    if (record.writes[j] == write) begin
                        record.writes.delete(j);
                        break;
                    end
                end
                writes_open--;
                in_flight.delete(i);
            end
        end
    endfunction

    // ========================================================================
    // Counters and the end of a run
    // ========================================================================

    function bit [31:0] counter(int slice, int index);
        case (index)
            COUNTER_LINES:        return count_lines[slice];
            COUNTER_REQUESTS:     return count_requests[slice];
            COUNTER_SNOOPS:       return count_snoops[slice];
            COUNTER_RECALLS:      return count_recalls[slice];
            COUNTER_PUTS:         return count_puts[slice];
            COUNTER_PROTO_ERRORS: return count_proto_errors[slice];
            default:              return 32'd0;
        endcase
    endfunction

    function void dump_pending();
        int shown = 0;
        foreach (expected[key]) begin
            if (shown < 12) begin
                $display("  still expected: %s", expected[key].describe());
            end
            shown++;
        end
        foreach (lines[addr]) begin
            foreach (lines[addr].writes[i]) begin
                if (shown < 24) begin
                    $display("  data of line %h (cycle %0d) %s", addr, lines[addr].writes[i].arrival_cycle,
                             lines[addr].writes[i].state == WRITE_HELD ? "not yet put" : "put, not completed");
                end
                shown++;
            end
            foreach (lines[addr].parked[i]) begin
                if (shown < 30) begin
                    $display("  parked: %s", lines[addr].parked[i].describe());
                end
                shown++;
            end
        end
        for (int s = 0; s < SLICES; s++) begin
            foreach (entry_waiters[s][i]) begin
                if (shown < 36) begin
                    $display("  waiting for a snoop entry: %s", entry_waiters[s][i].describe());
                end
                shown++;
            end
        end
    endfunction

    function void end_checks();
        if (pending() != 0) begin
            fail($sformatf("%0d responses or writes still outstanding at the end", pending()));
            dump_pending();
        end
    endfunction

endclass
