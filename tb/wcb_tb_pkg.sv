// ============================================================================
// wcb_tb_pkg.sv  Message codes and register map for the testbench
// ============================================================================

`timescale 1ns/1ps

package wcb_tb_pkg;

    // Ingress opcodes
    localparam bit [1:0] OP_REQ_OWN = 2'd0;
    localparam bit [1:0] OP_EVICT   = 2'd1;
    localparam bit [1:0] OP_SNP_RSP = 2'd2;
    localparam bit [1:0] OP_SNOOP   = 2'd3;

    // Host response types
    localparam bit [1:0] RSP_GRANT  = 2'd0;
    localparam bit [1:0] RSP_SNOOP  = 2'd1;
    localparam bit [1:0] RSP_CMP    = 2'd2;

    // Register map
    localparam bit [15:0] REG_ID               = 16'h0000;
    localparam bit [15:0] REG_CONTROL          = 16'h0004;
    localparam bit [15:0] REG_STATUS           = 16'h0008;
    localparam bit [15:0] REG_REQ_LIMIT_ERRORS = 16'h000C;
    localparam bit [15:0] REG_COUNTER_CLEAR    = 16'h0010;
    localparam bit [15:0] REG_SLICE_COUNTERS   = 16'h0100;

    localparam bit [31:0] ID_VALUE             = 32'h5743_0100;
    localparam bit [31:0] CONTROL_RESET        = 32'h0000_2001;
    localparam bit [31:0] CONTROL_MASK         = 32'h0000_FF01;

    // Slice counter offsets
    localparam int COUNTER_LINES        = 0;
    localparam int COUNTER_REQUESTS     = 1;
    localparam int COUNTER_SNOOPS       = 2;
    localparam int COUNTER_RECALLS      = 3;
    localparam int COUNTER_PUTS         = 4;
    localparam int COUNTER_PROTO_ERRORS = 5;

    // Block sizes
    localparam int SLICES          = 8;
    localparam int SETS            = 256;
    localparam int WAYS            = 4;
    localparam int SNOOP_ENTRIES   = 8;
    localparam int REQUEST_LIMIT   = 8;
    localparam int PUT_ENTRIES     = 16;

    // Write states
    localparam int WRITE_HELD = 0;
    localparam int WRITE_PUT  = 1;
    localparam int WRITE_DONE = 2;

    function automatic int response_key(bit [1:0] rsp_type, bit kind, bit [15:0] tag);
        // kind carries no meaning for a GRANT
        if (rsp_type == RSP_GRANT) begin
            kind = 1'b0;
        end
        return {rsp_type, kind, tag};
    endfunction

    function automatic int set_key(bit [39:0] addr);
        return {addr[4:2], addr[10:5], addr[1:0]};
    endfunction

    function automatic string op_name(bit [1:0] op);
        case (op)
            OP_REQ_OWN: return "REQ_OWN";
            OP_EVICT:   return "EVICT";
            OP_SNP_RSP: return "SNP_RSP";
            default:    return "SNOOP";
        endcase
    endfunction

    function automatic string response_name(bit [1:0] rsp_type, bit kind);
        case (rsp_type)
            RSP_GRANT: return "GRANT";
            RSP_SNOOP: return kind ? "SNOOP(victim)" : "SNOOP(forwarded)";
            RSP_CMP:   return kind ? "CMP(recall)" : "CMP(eviction)";
            default:   return "type 3";
        endcase
    endfunction

    // Scoreboard classes
    `include "wcb_random.sv"
    `include "wcb_message.sv"
    `include "wcb_expectation.sv"
    `include "wcb_line_write.sv"
    `include "wcb_line_record.sv"
    `include "wcb_ref_model.sv"

endpackage
