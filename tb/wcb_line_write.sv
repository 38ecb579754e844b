// ============================================================================
// wcb_line_write.sv  One line of data received by the block
// ============================================================================

class wcb_line_write;

    bit [39:0]       addr;
    bit [511:0]      data;
    wcb_expectation  eviction_cmp;
    int              state;
    int              put_tag;
    longint          arrival_cycle;
    longint          done_cycle;

    function new(bit [39:0] addr, bit [511:0] data, longint arrival_cycle);
        this.addr          = addr;
        this.data          = data;
        this.eviction_cmp  = null;
        this.state         = WRITE_HELD;
        this.put_tag       = -1;
        this.arrival_cycle = arrival_cycle;
        this.done_cycle    = -1;
    endfunction

endclass
