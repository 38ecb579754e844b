// ============================================================================
// wcb_message.sv  One host ingress message
// ============================================================================

class wcb_message;

    bit [1:0]   op;
    bit [39:0]  addr;
    bit [15:0]  tag;
    bit         dirty;
    bit [511:0] data;
    longint     due;
    longint     cycle;

    function new(bit [1:0] op, bit [39:0] addr, bit [15:0] tag, bit dirty, bit [511:0] data);
        this.op    = op;
        this.addr  = addr;
        this.tag   = tag;
        this.dirty = dirty;
        this.data  = data;
        this.due   = 0;
        this.cycle = -1;
    endfunction

    function bit [63:0] header();
        return {5'd0, dirty, op, tag, addr};
    endfunction

    function bit is_request();
        return op == OP_REQ_OWN || op == OP_SNOOP;
    endfunction

    function bit carries_data();
        return op == OP_EVICT || (op == OP_SNP_RSP && dirty);
    endfunction

    function string describe();
        return $sformatf("%s line %h tag %h%s", op_name(op), addr, tag,
                         (op == OP_SNP_RSP && dirty) ? " with data" : "");
    endfunction

endclass
