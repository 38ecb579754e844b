// ============================================================================
// wcb_top.v  Denebola-WCB top level with eight slices
// ============================================================================

module wcb_top (
    input  wire         core_clk,
    input  wire         reg_clk,
    input  wire         core_rst_n,
    input  wire         reg_rst_n,
    input  wire         ing_valid,
    output wire         ing_ready,
    input  wire [63:0]  ing_hdr,
    input  wire [511:0] ing_data,
    output wire         hrsp_valid,
    input  wire         hrsp_ready,
    output wire [95:0]  hrsp_data,
    input  wire         fput_credit,
    output wire         fput_valid,
    output wire         fput_last,
    output wire [63:0]  fput_hdr,
    output wire [511:0] fput_data,
    input  wire         fcmp_valid,
    input  wire [31:0]  fcmp_data,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire [3:0] column_rst_n;
    wire       reg_sync_rst_n;

    wcb_reset u_reset (
        .core_clk       (core_clk),
        .reg_clk        (reg_clk),
        .core_rst_n     (core_rst_n),
        .reg_rst_n      (reg_rst_n),
        .column_rst_n   (column_rst_n),
        .reg_sync_rst_n (reg_sync_rst_n)
    );

    // ------------------------------------------------------------------------
    // Slice buses
    // ------------------------------------------------------------------------

    wire [7:0]    slice_in_valid;
    wire [63:0]   slice_in_hdr;
    wire [511:0]  slice_in_data;
    wire [7:0]    slice_in_credit;
    wire [7:0]    slice_put_req;
    wire [15:0]   slice_put_len;
    wire [7:0]    slice_put_grant;
    wire [7:0]    slice_put_valid;
    wire [7:0]    slice_put_last;
    wire [511:0]  slice_put_hdr;
    wire [4095:0] slice_put_data;
    wire [7:0]    slice_cmp_valid;
    wire [31:0]   slice_cmp_data;
    wire [7:0]    slice_rsp_valid;
    wire [767:0]  slice_rsp_data;
    wire [7:0]    slice_rsp_credit;
    wire          cfg_combine_en;
    wire [7:0]    cfg_age_limit;
    wire [7:0]    evt_line;
    wire [7:0]    evt_request;
    wire [7:0]    evt_snoop;
    wire [7:0]    evt_recall;
    wire [7:0]    evt_put;
    wire [7:0]    evt_proto_error;

    // Scan chains are stitched in layout, so the slice scan ports are tied
    // off or left open here.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]   slice_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Host ingress
    // ------------------------------------------------------------------------

    wire       request_done;
    wire       status_ready;
    wire [3:0] status_outstanding;
    wire       request_limit_error;

    wcb_ingress u_ingress (
        .clk                  (core_clk),
        .rst_n                (column_rst_n[0]),
        .ing_valid            (ing_valid),
        .ing_ready            (ing_ready),
        .ing_hdr              (ing_hdr),
        .ing_data             (ing_data),
        .slice_in_valid       (slice_in_valid),
        .slice_in_hdr         (slice_in_hdr),
        .slice_in_data        (slice_in_data),
        .slice_in_credit      (slice_in_credit),
        .request_done         (request_done),
        .ready                (status_ready),
        .requests_outstanding (status_outstanding),
        .request_limit_error  (request_limit_error)
    );

    // ------------------------------------------------------------------------
    // Fabric put and completion
    // ------------------------------------------------------------------------

    wire [7:0] status_credits;

    wcb_egress u_egress (
        .clk             (core_clk),
        .column_rst_n    (column_rst_n),
        .fput_credit     (fput_credit),
        .fput_valid      (fput_valid),
        .fput_last       (fput_last),
        .fput_hdr        (fput_hdr),
        .fput_data       (fput_data),
        .fcmp_valid      (fcmp_valid),
        .fcmp_data       (fcmp_data),
        .slice_put_req   (slice_put_req),
        .slice_put_len   (slice_put_len),
        .slice_put_grant (slice_put_grant),
        .slice_put_valid (slice_put_valid),
        .slice_put_last  (slice_put_last),
        .slice_put_hdr   (slice_put_hdr),
        .slice_put_data  (slice_put_data),
        .slice_cmp_valid (slice_cmp_valid),
        .slice_cmp_data  (slice_cmp_data),
        .credits_held    (status_credits)
    );

    // ------------------------------------------------------------------------
    // Host response
    // ------------------------------------------------------------------------

    wcb_rsp_merge u_rsp_merge (
        .clk              (core_clk),
        .column_rst_n     (column_rst_n),
        .scan_en          (scan_en),
        .hrsp_valid       (hrsp_valid),
        .hrsp_ready       (hrsp_ready),
        .hrsp_data        (hrsp_data),
        .slice_rsp_valid  (slice_rsp_valid),
        .slice_rsp_data   (slice_rsp_data),
        .slice_rsp_credit (slice_rsp_credit),
        .request_done     (request_done)
    );

    // ------------------------------------------------------------------------
    // Register port and registers
    // ------------------------------------------------------------------------

    wire        access_valid;
    wire        access_write;
    wire [15:0] access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    wcb_reg_port u_reg_port (
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_sync_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .core_clk     (core_clk),
        .core_rst_n   (column_rst_n[0]),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    wcb_regs u_regs (
        .clk                 (core_clk),
        .rst_n               (column_rst_n[0]),
        .scan_en             (scan_en),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_addr         (access_addr),
        .access_wdata        (access_wdata),
        .access_rdata        (access_rdata),
        .status_ready        (status_ready),
        .status_credits      (status_credits),
        .status_outstanding  (status_outstanding),
        .request_limit_error (request_limit_error),
        .evt_line            (evt_line),
        .evt_request         (evt_request),
        .evt_snoop           (evt_snoop),
        .evt_recall          (evt_recall),
        .evt_put             (evt_put),
        .evt_proto_error     (evt_proto_error),
        .cfg_combine_en      (cfg_combine_en),
        .cfg_age_limit       (cfg_age_limit)
    );

    // ------------------------------------------------------------------------
    // Slices, column k holds slices 2k and 2k+1
    // ------------------------------------------------------------------------

    wcb_slice u_slice0 (
        .core_clk        (core_clk),
        .rst_n           (column_rst_n[0]),
        .slice_id        (3'd0),
        .in_valid        (slice_in_valid[0]),
        .in_hdr          (slice_in_hdr),
        .in_data         (slice_in_data),
        .in_credit       (slice_in_credit[0]),
        .put_req         (slice_put_req[0]),
        .put_len         (slice_put_len[1:0]),
        .put_grant       (slice_put_grant[0]),
        .put_valid       (slice_put_valid[0]),
        .put_last        (slice_put_last[0]),
        .put_hdr         (slice_put_hdr[63:0]),
        .put_data        (slice_put_data[511:0]),
        .cmp_valid       (slice_cmp_valid[0]),
        .cmp_data        (slice_cmp_data),
        .rsp_valid       (slice_rsp_valid[0]),
        .rsp_data        (slice_rsp_data[95:0]),
        .rsp_credit      (slice_rsp_credit[0]),
        .cfg_combine_en  (cfg_combine_en),
        .cfg_age_limit   (cfg_age_limit),
        .evt_line        (evt_line[0]),
        .evt_request     (evt_request[0]),
        .evt_snoop       (evt_snoop[0]),
        .evt_recall      (evt_recall[0]),
        .evt_put         (evt_put[0]),
        .evt_proto_error (evt_proto_error[0]),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (slice_scan_out[3:0])
    );

    wcb_slice u_slice1 (
        .core_clk        (core_clk),
        .rst_n           (column_rst_n[0]),
        .slice_id        (3'd1),
        .in_valid        (slice_in_valid[1]),
        .in_hdr          (slice_in_hdr),
        .in_data         (slice_in_data),
        .in_credit       (slice_in_credit[1]),
        .put_req         (slice_put_req[1]),
        .put_len         (slice_put_len[3:2]),
        .put_grant       (slice_put_grant[1]),
        .put_valid       (slice_put_valid[1]),
        .put_last        (slice_put_last[1]),
        .put_hdr         (slice_put_hdr[127:64]),
        .put_data        (slice_put_data[1023:512]),
        .cmp_valid       (slice_cmp_valid[1]),
        .cmp_data        (slice_cmp_data),
        .rsp_valid       (slice_rsp_valid[1]),
        .rsp_data        (slice_rsp_data[191:96]),
        .rsp_credit      (slice_rsp_credit[1]),
        .cfg_combine_en  (cfg_combine_en),
        .cfg_age_limit   (cfg_age_limit),
        .evt_line        (evt_line[1]),
        .evt_request     (evt_request[1]),
        .evt_snoop       (evt_snoop[1]),
        .evt_recall      (evt_recall[1]),
        .evt_put         (evt_put[1]),
        .evt_proto_error (evt_proto_error[1]),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (slice_scan_out[7:4])
    );

    wcb_slice u_slice2 (
        .core_clk        (core_clk),
        .rst_n           (column_rst_n[1]),
        .slice_id        (3'd2),
        .in_valid        (slice_in_valid[2]),
        .in_hdr          (slice_in_hdr),
        .in_data         (slice_in_data),
        .in_credit       (slice_in_credit[2]),
        .put_req         (slice_put_req[2]),
        .put_len         (slice_put_len[5:4]),
        .put_grant       (slice_put_grant[2]),
        .put_valid       (slice_put_valid[2]),
        .put_last        (slice_put_last[2]),
        .put_hdr         (slice_put_hdr[191:128]),
        .put_data        (slice_put_data[1535:1024]),
        .cmp_valid       (slice_cmp_valid[2]),
        .cmp_data        (slice_cmp_data),
        .rsp_valid       (slice_rsp_valid[2]),
        .rsp_data        (slice_rsp_data[287:192]),
        .rsp_credit      (slice_rsp_credit[2]),
        .cfg_combine_en  (cfg_combine_en),
        .cfg_age_limit   (cfg_age_limit),
        .evt_line        (evt_line[2]),
        .evt_request     (evt_request[2]),
        .evt_snoop       (evt_snoop[2]),
        .evt_recall      (evt_recall[2]),
        .evt_put         (evt_put[2]),
        .evt_proto_error (evt_proto_error[2]),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (slice_scan_out[11:8])
    );

    wcb_slice u_slice3 (
        .core_clk        (core_clk),
        .rst_n           (column_rst_n[1]),
        .slice_id        (3'd3),
        .in_valid        (slice_in_valid[3]),
        .in_hdr          (slice_in_hdr),
        .in_data         (slice_in_data),
        .in_credit       (slice_in_credit[3]),
        .put_req         (slice_put_req[3]),
        .put_len         (slice_put_len[7:6]),
        .put_grant       (slice_put_grant[3]),
        .put_valid       (slice_put_valid[3]),
        .put_last        (slice_put_last[3]),
        .put_hdr         (slice_put_hdr[255:192]),
        .put_data        (slice_put_data[2047:1536]),
        .cmp_valid       (slice_cmp_valid[3]),
        .cmp_data        (slice_cmp_data),
        .rsp_valid       (slice_rsp_valid[3]),
        .rsp_data        (slice_rsp_data[383:288]),
        .rsp_credit      (slice_rsp_credit[3]),
        .cfg_combine_en  (cfg_combine_en),
        .cfg_age_limit   (cfg_age_limit),
        .evt_line        (evt_line[3]),
        .evt_request     (evt_request[3]),
        .evt_snoop       (evt_snoop[3]),
        .evt_recall      (evt_recall[3]),
        .evt_put         (evt_put[3]),
        .evt_proto_error (evt_proto_error[3]),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (slice_scan_out[15:12])
    );

    wcb_slice u_slice4 (
        .core_clk        (core_clk),
        .rst_n           (column_rst_n[2]),
        .slice_id        (3'd4),
        .in_valid        (slice_in_valid[4]),
        .in_hdr          (slice_in_hdr),
        .in_data         (slice_in_data),
        .in_credit       (slice_in_credit[4]),
        .put_req         (slice_put_req[4]),
        .put_len         (slice_put_len[9:8]),
        .put_grant       (slice_put_grant[4]),
        .put_valid       (slice_put_valid[4]),
        .put_last        (slice_put_last[4]),
        .put_hdr         (slice_put_hdr[319:256]),
        .put_data        (slice_put_data[2559:2048]),
        .cmp_valid       (slice_cmp_valid[4]),
        .cmp_data        (slice_cmp_data),
        .rsp_valid       (slice_rsp_valid[4]),
        .rsp_data        (slice_rsp_data[479:384]),
        .rsp_credit      (slice_rsp_credit[4]),
        .cfg_combine_en  (cfg_combine_en),
        .cfg_age_limit   (cfg_age_limit),
        .evt_line        (evt_line[4]),
        .evt_request     (evt_request[4]),
        .evt_snoop       (evt_snoop[4]),
        .evt_recall      (evt_recall[4]),
        .evt_put         (evt_put[4]),
        .evt_proto_error (evt_proto_error[4]),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (slice_scan_out[19:16])
    );

    wcb_slice u_slice5 (
        .core_clk        (core_clk),
        .rst_n           (column_rst_n[2]),
        .slice_id        (3'd5),
        .in_valid        (slice_in_valid[5]),
        .in_hdr          (slice_in_hdr),
        .in_data         (slice_in_data),
        .in_credit       (slice_in_credit[5]),
        .put_req         (slice_put_req[5]),
        .put_len         (slice_put_len[11:10]),
        .put_grant       (slice_put_grant[5]),
        .put_valid       (slice_put_valid[5]),
        .put_last        (slice_put_last[5]),
        .put_hdr         (slice_put_hdr[383:320]),
        .put_data        (slice_put_data[3071:2560]),
        .cmp_valid       (slice_cmp_valid[5]),
        .cmp_data        (slice_cmp_data),
        .rsp_valid       (slice_rsp_valid[5]),
        .rsp_data        (slice_rsp_data[575:480]),
        .rsp_credit      (slice_rsp_credit[5]),
        .cfg_combine_en  (cfg_combine_en),
        .cfg_age_limit   (cfg_age_limit),
        .evt_line        (evt_line[5]),
        .evt_request     (evt_request[5]),
        .evt_snoop       (evt_snoop[5]),
        .evt_recall      (evt_recall[5]),
        .evt_put         (evt_put[5]),
        .evt_proto_error (evt_proto_error[5]),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (slice_scan_out[23:20])
    );

    wcb_slice u_slice6 (
        .core_clk        (core_clk),
        .rst_n           (column_rst_n[3]),
        .slice_id        (3'd6),
        .in_valid        (slice_in_valid[6]),
        .in_hdr          (slice_in_hdr),
        .in_data         (slice_in_data),
        .in_credit       (slice_in_credit[6]),
        .put_req         (slice_put_req[6]),
        .put_len         (slice_put_len[13:12]),
        .put_grant       (slice_put_grant[6]),
        .put_valid       (slice_put_valid[6]),
        .put_last        (slice_put_last[6]),
        .put_hdr         (slice_put_hdr[447:384]),
        .put_data        (slice_put_data[3583:3072]),
        .cmp_valid       (slice_cmp_valid[6]),
        .cmp_data        (slice_cmp_data),
        .rsp_valid       (slice_rsp_valid[6]),
        .rsp_data        (slice_rsp_data[671:576]),
        .rsp_credit      (slice_rsp_credit[6]),
        .cfg_combine_en  (cfg_combine_en),
        .cfg_age_limit   (cfg_age_limit),
        .evt_line        (evt_line[6]),
        .evt_request     (evt_request[6]),
        .evt_snoop       (evt_snoop[6]),
        .evt_recall      (evt_recall[6]),
        .evt_put         (evt_put[6]),
        .evt_proto_error (evt_proto_error[6]),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (slice_scan_out[27:24])
    );

    wcb_slice u_slice7 (
        .core_clk        (core_clk),
        .rst_n           (column_rst_n[3]),
        .slice_id        (3'd7),
        .in_valid        (slice_in_valid[7]),
        .in_hdr          (slice_in_hdr),
        .in_data         (slice_in_data),
        .in_credit       (slice_in_credit[7]),
        .put_req         (slice_put_req[7]),
        .put_len         (slice_put_len[15:14]),
        .put_grant       (slice_put_grant[7]),
        .put_valid       (slice_put_valid[7]),
        .put_last        (slice_put_last[7]),
        .put_hdr         (slice_put_hdr[511:448]),
        .put_data        (slice_put_data[4095:3584]),
        .cmp_valid       (slice_cmp_valid[7]),
        .cmp_data        (slice_cmp_data),
        .rsp_valid       (slice_rsp_valid[7]),
        .rsp_data        (slice_rsp_data[767:672]),
        .rsp_credit      (slice_rsp_credit[7]),
        .cfg_combine_en  (cfg_combine_en),
        .cfg_age_limit   (cfg_age_limit),
        .evt_line        (evt_line[7]),
        .evt_request     (evt_request[7]),
        .evt_snoop       (evt_snoop[7]),
        .evt_recall      (evt_recall[7]),
        .evt_put         (evt_put[7]),
        .evt_proto_error (evt_proto_error[7]),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (slice_scan_out[31:28])
    );

    assign scan_out = 16'd0;

endmodule
