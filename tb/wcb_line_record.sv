// ============================================================================
// wcb_line_record.sv  Model state of one line address
// ============================================================================

class wcb_line_record;

    bit [39:0]       addr;
    bit              owned;
    bit              snoop_open;
    bit              snoop_forwarded;
    bit [15:0]       snoop_tag;

    // Data in the block, oldest first, until its put completes
    wcb_line_write   writes[$];

    // GRANT, forwarded SNOOP and recall CMP in the order they were decided
    wcb_expectation  order[$];

    // Held GRANT or recall CMP not yet seen, which keeps the transaction open
    int              held_responses;

    // Requests waiting for the open transaction of the line to end, and
    // requests of the line waiting for a snoop entry
    wcb_message      parked[$];
    int              entry_waiting;

    // Puts seen for this line, for tests that count them
    int              puts_seen;

    function new(bit [39:0] addr);
        this.addr            = addr;
        this.owned           = 1'b0;
        this.snoop_open      = 1'b0;
        this.snoop_forwarded = 1'b0;
        this.snoop_tag       = 16'd0;
        this.held_responses  = 0;
        this.entry_waiting   = 0;
        this.puts_seen       = 0;
    endfunction

    function bit transaction_open();
        return snoop_open || held_responses != 0;
    endfunction

endclass
