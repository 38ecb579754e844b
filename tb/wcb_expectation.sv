// ============================================================================
// wcb_expectation.sv  One host response that the model expects
// ============================================================================

typedef class wcb_line_write;

class wcb_expectation;

    bit [1:0]       rsp_type;
    bit             kind;
    bit [15:0]      tag;
    bit [39:0]      addr;
    wcb_message     cause;

    // A victim recall names its line only when it is seen, unless the test
    // predicted it.
    bit             victim;
    bit             predicted;
    bit [39:0]      requester;
    bit [39:0]      evicted_candidates[$];

    // Data of the line that must reach the fabric first. A GRANT or recall
    // CMP with any is held by the block.
    wcb_line_write  data_before[$];
    bit             held;

    bit             seen;

    function new(bit [1:0] rsp_type, bit kind, wcb_message cause);
        this.rsp_type   = rsp_type;
        this.kind       = kind;
        this.cause      = cause;
        this.tag        = cause.tag;
        this.addr       = cause.addr;
        this.requester  = cause.addr;
        this.victim     = 1'b0;
        this.predicted  = 1'b0;
        this.held       = 1'b0;
        this.seen       = 1'b0;
    endfunction

    function int key();
        return response_key(rsp_type, kind, tag);
    endfunction

    function string describe();
        if (victim) begin
            return $sformatf("%s tag %h for the set of line %h", response_name(rsp_type, kind), tag, requester);
        end
        return $sformatf("%s line %h tag %h", response_name(rsp_type, kind), addr, tag);
    endfunction

endclass
