// ============================================================================
// wcb_race.v  Race table and per-line decisions
// ============================================================================

module wcb_race #(
    parameter COMBINE_GROUPS = 32
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire [39:0]               l_addr,
    input  wire [COMBINE_GROUPS-1:0] group_match,
    input  wire                      group_stage,
    input  wire                      d_valid,
    input  wire [2:0]                d_op,
    input  wire [39:0]               d_addr,
    input  wire [15:0]               d_tag,
    input  wire                      d_replay,
    input  wire [2:0]                d_replay_index,
    input  wire                      d_hit,
    input  wire                      d_hit_held,
    input  wire                      d_full,
    input  wire                      d_victim_ok,
    input  wire [39:0]               d_victim_addr,
    input  wire                      d_same_line_prev,
    input  wire                      d_prev_victim,
    input  wire                      l_park_need,
    output reg                       update_insert,
    output reg                       update_insert_held,
    output reg                       update_remove,
    output reg                       update_mark_owned,
    output reg                       update_mark_held,
    output wire [COMBINE_GROUPS-1:0] force_drain,
    output wire                      rsp0_valid,
    output wire [58:0]               rsp0_data,
    output wire                      rsp1_valid,
    output wire [28:0]               rsp1_victim,
    output wire                      evt_proto_error,
    output reg                       replay_valid,
    output reg  [2:0]                replay_index,
    output reg  [2:0]                replay_op,
    output reg  [39:0]               replay_addr,
    output reg  [15:0]               replay_tag,
    input  wire                      replay_take,
    output wire [3:0]                park_free,
    output wire                      entry_free_any,
    output wire [3:0]                entry_free_index,
    input  wire                      entry_alloc,
    input  wire [4:0]                entry_alloc_group,
    input  wire [37:0]               entry_alloc_block,
    input  wire [3:0]                entry_alloc_mask,
    input  wire [63:0]               entry_alloc_tags,
    input  wire [3:0]                entry_alloc_tag_valid,
    output wire [15:0]               entry_valid,
    input  wire [3:0]                entry_read_index,
    output wire [37:0]               entry_read_block,
    output wire [3:0]                entry_read_mask,
    output wire [63:0]               entry_read_tags,
    output wire [3:0]                entry_read_tag_valid,
    input  wire                      entry_release,
    input  wire [3:0]                entry_release_index,
    input  wire [37:0]               entry_release_block,
    input  wire [3:0]                entry_release_mask,
    input  wire                      extra_add,
    input  wire [4:0]                extra_add_group,
    input  wire [1:0]                extra_add_line,
    input  wire [15:0]               extra_add_tag,
    output wire                      extra_full,
    output wire                      extra_ready,
    output wire [1:0]                extra_line,
    output wire [15:0]               extra_tag,
    input  wire                      extra_take
);

    localparam NG = COMBINE_GROUPS;

    localparam OP_REQ_OWN = 3'd0;
    localparam OP_EVICT   = 3'd1;
    localparam OP_SNP_RSP = 3'd2;
    localparam OP_SNOOP   = 3'd3;
    localparam OP_HGRANT  = 3'd4;
    localparam OP_HCMP    = 3'd5;

    localparam RSP_GRANT = 2'd0;
    localparam RSP_SNOOP = 2'd1;
    localparam RSP_CMP   = 2'd2;

    genvar  g;

    // ------------------------------------------------------------------------
    // Snoop entries
    // ------------------------------------------------------------------------

    reg  [7:0]  snoop_valid;
    wire [39:0] snoop_addr      [0:7];
    wire [7:0]  snoop_forwarded;
    wire [15:0] snoop_entry_tag [0:7];

    reg         snoop_open;
    reg         snoop_open_fwd;
    reg  [39:0] snoop_open_addr;
    wire [7:0]  snoop_close_oh;
    wire [7:0]  snoop_alloc_oh;

    // First free snoop entry
    wire [7:0] snoop_unused = ~snoop_valid;
    assign snoop_alloc_oh = snoop_unused & ~(snoop_unused - 8'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            snoop_valid <= 8'd0;
        end else begin
            snoop_valid <= (snoop_valid & ~snoop_close_oh) | (snoop_open ? snoop_alloc_oh : 8'd0);
        end
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_snoop
            wire        entry_clk;
            reg  [39:0] addr;
            reg         fwd;
            reg  [15:0] tag;

            wcb_clock_gate u_cg (
                .clk     (clk),
                .enable  (snoop_open & snoop_alloc_oh[g]),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                addr <= snoop_open_addr;
                fwd  <= snoop_open_fwd;
                tag  <= d_tag;
            end

            assign snoop_addr[g]      = addr;
            assign snoop_forwarded[g] = fwd;
            assign snoop_entry_tag[g] = tag;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Parking entries
    // ------------------------------------------------------------------------

    reg  [7:0]  park_valid;
    reg  [7:0]  park_ready;
    reg  [7:0]  park_flight;
    reg  [7:0]  park_on_pool;
    reg  [7:0]  park_older      [0:7];
    wire [2:0]  park_entry_kind [0:7];
    wire [39:0] park_addr       [0:7];
    wire [15:0] park_entry_tag  [0:7];

    reg        park_new;
    reg        park_keep;
    reg        park_release;
    reg [2:0]  park_kind;
    reg [15:0] park_tag;
    reg        park_oldest;
    reg        park_pool;

    wire [7:0] park_unused   = ~park_valid;
    wire [7:0] park_alloc_oh = park_unused & ~(park_unused - 8'd1);
    wire [7:0] replay_oh     = 8'd1 << d_replay_index;

    // Park payload is written for a new entry, and rewritten in place when a
    // replayed request changes kind (a request whose response is now held).
    wire [7:0] park_write_oh = (park_new ? park_alloc_oh : 8'd0)
                             | (park_keep ? replay_oh : 8'd0);

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_park
            wire        entry_clk;
            reg  [2:0]  kind;
            reg  [39:0] addr;
            reg  [15:0] tag;

            wcb_clock_gate u_cg (
                .clk     (clk),
                .enable  (park_write_oh[g]),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                kind <= park_kind;
                addr <= d_addr;
                tag  <= park_tag;
            end

            assign park_entry_kind[g] = kind;
            assign park_addr[g]       = addr;
            assign park_entry_tag[g]  = tag;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Put entries
    // ------------------------------------------------------------------------

    reg  [15:0] entry_used;
    wire [37:0] entry_block     [0:15];
    wire [3:0]  entry_mask      [0:15];
    wire [63:0] entry_tags      [0:15];
    wire [3:0]  entry_tag_valid [0:15];

    wire [15:0] entry_unused     = ~entry_used;
    wire [15:0] entry_alloc_oh   = entry_unused & ~(entry_unused - 16'd1);
    wire [15:0] entry_release_oh = entry_release ? (16'd1 << entry_release_index) : 16'd0;

    reg [3:0] entry_free_first;

    always @(*) begin : first_unused_entry
        integer i;

        entry_free_first = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (entry_unused[i]) begin
                entry_free_first = i[3:0];
            end
        end
    end

    assign entry_free_any   = |entry_unused;
    assign entry_free_index = entry_free_first;
    assign entry_valid      = entry_used;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_used <= 16'd0;
        end else begin
            entry_used <= (entry_used & ~entry_release_oh) | (entry_alloc ? entry_alloc_oh : 16'd0);
        end
    end

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_put
            wire        entry_clk;
            reg  [37:0] block;
            reg  [3:0]  mask;
            reg  [63:0] tags;
            reg  [3:0]  tag_valid;

            wcb_clock_gate u_cg (
                .clk     (clk),
                .enable  (entry_alloc & entry_alloc_oh[g]),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                block     <= entry_alloc_block;
                mask      <= entry_alloc_mask;
                tags      <= entry_alloc_tags;
                tag_valid <= entry_alloc_tag_valid;
            end

            assign entry_block[g]     = block;
            assign entry_mask[g]      = mask;
            assign entry_tags[g]      = tags;
            assign entry_tag_valid[g] = tag_valid;
        end
    endgenerate

    assign entry_read_block     = entry_block[entry_read_index];
    assign entry_read_mask      = entry_mask[entry_read_index];
    assign entry_read_tags      = entry_tags[entry_read_index];
    assign entry_read_tag_valid = entry_tag_valid[entry_read_index];

    // ------------------------------------------------------------------------
    // Superseded EVICT tags
    // ------------------------------------------------------------------------

    // The tag of a second EVICT of a line in an open group waits here, first
    // against its group and then against the put entry of the run that
    // carries its line, so that its CMP follows that put's completion.
    reg [1:0]  extra_used;
    reg [1:0]  extra_in_put;
    reg [4:0]  extra_group  [0:1];
    reg [3:0]  extra_entry  [0:1];
    reg [1:0]  extra_line_q [0:1];
    reg [15:0] extra_tag_q  [0:1];

    wire [1:0] extra_alloc_oh = ~extra_used[0] ? 2'b01 : ~extra_used[1] ? 2'b10 : 2'b00;
    wire [1:0] extra_moves;
    wire [1:0] extra_match;

    genvar x;
    generate
        for (x = 0; x < 2; x = x + 1) begin : g_extra
            assign extra_moves[x] = extra_used[x] & ~extra_in_put[x] & entry_alloc
                                  & (extra_group[x] == entry_alloc_group)
                                  & entry_alloc_mask[extra_line_q[x]];
            assign extra_match[x] = extra_used[x] & extra_in_put[x]
                                  & (extra_entry[x] == entry_release_index);
        end
    endgenerate

    wire [1:0] extra_take_oh = extra_take ? (extra_match[0] ? 2'b01 : 2'b10) : 2'b00;

    always @(posedge clk) begin
        if (!rst_n) begin
            extra_used   <= 2'b00;
            extra_in_put <= 2'b00;
        end else begin
            extra_used   <= (extra_used & ~extra_take_oh) | (extra_add ? extra_alloc_oh : 2'b00);
            extra_in_put <= (extra_in_put | extra_moves) & ~(extra_add ? extra_alloc_oh : 2'b00);
        end
    end

    always @(posedge clk) begin : extra_fields
        integer i;

        for (i = 0; i < 2; i = i + 1) begin
            if (extra_add & extra_alloc_oh[i]) begin
                extra_group[i]  <= extra_add_group;
                extra_line_q[i] <= extra_add_line;
                extra_tag_q[i]  <= extra_add_tag;
            end
            if (extra_moves[i]) begin
                extra_entry[i] <= entry_free_index;
            end
        end
    end

    assign extra_full  = &extra_used;
    assign extra_ready = |extra_match;
    assign extra_line  = extra_match[0] ? extra_line_q[0] : extra_line_q[1];
    assign extra_tag   = extra_match[0] ? extra_tag_q[0] : extra_tag_q[1];

    // ------------------------------------------------------------------------
    // Lookup stage: match the line against every table
    // ------------------------------------------------------------------------

    reg [7:0]  lookup_snoop;
    reg [7:0]  lookup_park;
    reg [15:0] lookup_put;

    always @(*) begin : lookup_tables
        integer i;

        for (i = 0; i < 8; i = i + 1) begin
            lookup_snoop[i] = snoop_valid[i] & (snoop_addr[i] == l_addr);
            lookup_park[i]  = park_valid[i] & (park_addr[i] == l_addr);
        end
        for (i = 0; i < 16; i = i + 1) begin
            lookup_put[i] = entry_used[i] & ~entry_release_oh[i]
                          & (entry_block[i] == l_addr[39:2]) & entry_mask[i][l_addr[1:0]];
        end
    end

    reg [7:0]    match_snoop;
    reg [7:0]    match_park;
    reg [15:0]   match_put;
    reg [NG-1:0] match_group;
    reg          match_stage;

    always @(posedge clk) begin
        match_snoop <= lookup_snoop;
        match_park  <= lookup_park;
        match_put   <= lookup_put;
        match_group <= group_match;
        match_stage <= group_stage;
    end

    // ------------------------------------------------------------------------
    // Decision stage
    // ------------------------------------------------------------------------

    // Table changes made by the previous operation on the edge that brought
    // this one here were not seen by its lookup. Matches are masked with the
    // live valid bits, and entries that the previous operation opened for
    // this line are added.
    reg [7:0] prev_snoop_oh;
    reg       prev_snoop_own;
    reg [7:0] prev_park_oh;

    wire prev_snoop_line = prev_snoop_own ? d_same_line_prev : d_prev_victim;

    wire [7:0] snoop_live = (match_snoop & snoop_valid) | (prev_snoop_line ? prev_snoop_oh : 8'd0);
    wire [7:0] park_live  = (match_park & park_valid) | (d_same_line_prev ? prev_park_oh : 8'd0);
    wire [7:0] older      = d_replay ? park_older[d_replay_index] : 8'hFF;

    wire snoop_any  = |snoop_live;
    wire snoop_fwd  = |(snoop_live & snoop_forwarded);
    wire park_block = |(park_live & older);
    wire line_busy  = snoop_any | park_block;
    wire has_data   = (|match_group) | match_stage | (|(match_put & ~entry_release_oh));
    wire pool       = |snoop_unused;

    // Only a host that breaks the limit of 8 outstanding requests can leave
    // no parking entry for a held recall CMP, beside the one reserved for a
    // request just behind. The CMP is then sent at once.
    wire park_room  = (park_free > {3'd0, l_park_need});

    reg [15:0] snoop_tag;

    always @(*) begin : snoop_tag_select
        integer i;

        snoop_tag = 16'd0;
        for (i = 0; i < 8; i = i + 1) begin
            snoop_tag = snoop_tag | (snoop_live[i] ? snoop_entry_tag[i] : 16'd0);
        end
    end

    reg        send0;
    reg [1:0]  send0_type;
    reg        send0_kind;
    reg [15:0] send0_tag;
    reg        send1;
    reg        hold;
    reg        close_snoop;
    reg        proto_error;

    always @(*) begin
        update_insert      = 1'b0;
        update_insert_held = 1'b0;
        update_remove      = 1'b0;
        update_mark_owned  = 1'b0;
        update_mark_held   = 1'b0;
        send0              = 1'b0;
        send0_type         = RSP_GRANT;
        send0_kind         = 1'b0;
        send0_tag          = d_tag;
        send1              = 1'b0;
        hold               = 1'b0;
        close_snoop        = 1'b0;
        proto_error        = 1'b0;
        snoop_open         = 1'b0;
        snoop_open_fwd     = 1'b0;
        snoop_open_addr    = d_addr;
        park_new           = 1'b0;
        park_keep          = 1'b0;
        park_release       = 1'b0;
        park_kind          = d_op;
        park_tag           = d_tag;
        park_oldest        = 1'b0;
        park_pool          = 1'b0;

        case (d_op)
            OP_REQ_OWN: begin
                if (line_busy) begin
                    park_new  = ~d_replay;
                    park_keep = d_replay;
                end else if (d_hit) begin
                    proto_error      = 1'b1;
                    update_mark_held = has_data;
                    hold             = has_data;
                    send0            = ~has_data;
                end else if (!d_full) begin
                    update_insert      = 1'b1;
                    update_insert_held = has_data;
                    hold               = has_data;
                    send0              = ~has_data;
                end else if (!d_victim_ok || !pool) begin
                    park_new  = ~d_replay;
                    park_keep = d_replay;
                    park_pool = 1'b1;
                end else begin
                    update_insert      = 1'b1;
                    update_insert_held = has_data;
                    snoop_open         = 1'b1;
                    snoop_open_addr    = d_victim_addr;
                    send1              = 1'b1;
                    hold               = has_data;
                    send0              = ~has_data;
                end
                if (hold) begin
                    park_new  = ~d_replay;
                    park_keep = d_replay;
                    park_kind = OP_HGRANT;
                end
                park_release = d_replay & ~park_keep;
            end

            OP_SNOOP: begin
                send0_type = RSP_SNOOP;
                if (line_busy) begin
                    park_new  = ~d_replay;
                    park_keep = d_replay;
                end else if (d_hit) begin
                    if (!pool) begin
                        park_new  = ~d_replay;
                        park_keep = d_replay;
                        park_pool = 1'b1;
                    end else begin
                        update_remove  = 1'b1;
                        snoop_open     = 1'b1;
                        snoop_open_fwd = 1'b1;
                        send0          = 1'b1;
                    end
                end else if (has_data) begin
                    hold      = 1'b1;
                    park_new  = ~d_replay;
                    park_keep = d_replay;
                    park_kind = OP_HCMP;
                end else begin
                    send0      = 1'b1;
                    send0_type = RSP_CMP;
                    send0_kind = 1'b1;
                end
                park_release = d_replay & ~park_keep;
            end

            OP_EVICT: begin
                update_remove = d_hit;
                proto_error   = ~d_hit & ~snoop_any;
            end

            OP_SNP_RSP: begin
                send0_type = RSP_CMP;
                send0_kind = 1'b1;
                send0_tag  = snoop_tag;
                park_tag   = snoop_tag;
                park_kind  = OP_HCMP;
                if (snoop_any) begin
                    close_snoop = 1'b1;
                    if (snoop_fwd) begin
                        hold        = has_data & park_room;
                        park_new    = has_data & park_room;
                        park_oldest = 1'b1;
                        send0       = ~has_data | ~park_room;
                    end
                end else begin
                    proto_error = 1'b1;
                end
            end

            OP_HGRANT: begin
                if (has_data) begin
                    hold      = 1'b1;
                    park_keep = 1'b1;
                end else begin
                    send0             = 1'b1;
                    update_mark_owned = d_hit_held;
                    park_release      = 1'b1;
                end
            end

            default: begin
                send0_type = RSP_CMP;
                send0_kind = 1'b1;
                if (has_data) begin
                    hold      = 1'b1;
                    park_keep = 1'b1;
                end else begin
                    send0        = 1'b1;
                    park_release = 1'b1;
                end
            end
        endcase

        if (!d_valid) begin
            update_insert     = 1'b0;
            update_remove     = 1'b0;
            update_mark_owned = 1'b0;
            update_mark_held  = 1'b0;
            send0             = 1'b0;
            send1             = 1'b0;
            hold              = 1'b0;
            close_snoop       = 1'b0;
            proto_error       = 1'b0;
            snoop_open        = 1'b0;
            park_new          = 1'b0;
            park_keep         = 1'b0;
            park_release      = 1'b0;
        end
    end

    assign snoop_close_oh = close_snoop ? snoop_live : 8'd0;

    assign rsp0_valid  = send0;
    assign rsp0_data   = {send0_kind, send0_type, send0_tag, d_addr};
    assign rsp1_valid  = send1;
    assign rsp1_victim = d_victim_addr[39:11];

    assign evt_proto_error = proto_error;

    // A held response drains the groups that hold the line at once
    assign force_drain = hold ? match_group : {NG{1'b0}};

    always @(posedge clk) begin
        if (!rst_n) begin
            prev_snoop_oh  <= 8'd0;
            prev_snoop_own <= 1'b0;
            prev_park_oh   <= 8'd0;
        end else if (d_valid) begin
            prev_snoop_oh  <= snoop_open ? snoop_alloc_oh : 8'd0;
            prev_snoop_own <= snoop_open_fwd;
            prev_park_oh   <= park_new ? park_alloc_oh : 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Parking state, wake-up and age order
    // ------------------------------------------------------------------------

    // A parked entry wakes on any event of its own line (snoop entry closed,
    // parking entry of the line released, put of the line completed), and a
    // pool-blocked one on any snoop or parking entry freed. Woken entries
    // that are still blocked park again in place, keeping their age.
    reg [7:0] wake_put;

    always @(*) begin : put_wake
        integer i;

        for (i = 0; i < 8; i = i + 1) begin
            wake_put[i] = entry_release & (park_addr[i][39:2] == entry_release_block)
                        & entry_release_mask[park_addr[i][1:0]];
        end
    end

    wire       free_event = close_snoop | park_release;
    wire [7:0] wake       = park_valid & (wake_put
                                        | (free_event ? park_live : 8'd0)
                                        | (free_event ? park_on_pool : 8'd0));

    wire [7:0] take_oh    = replay_take ? (8'd1 << replay_index) : 8'd0;
    wire [7:0] release_oh = park_release ? replay_oh : 8'd0;
    wire [7:0] alloc_oh   = park_new ? park_alloc_oh : 8'd0;
    wire [7:0] keep_oh    = park_keep ? replay_oh : 8'd0;

    always @(posedge clk) begin : park_state
        integer i, j;

        if (!rst_n) begin
            park_valid   <= 8'd0;
            park_ready   <= 8'd0;
            park_flight  <= 8'd0;
            park_on_pool <= 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                park_older[i] <= 8'd0;
            end
        end else begin
            park_valid  <= (park_valid & ~release_oh) | alloc_oh;
            park_ready  <= ((park_ready | wake) & ~take_oh & ~release_oh & ~alloc_oh);
            park_flight <= (park_flight | take_oh) & ~release_oh & ~keep_oh;
            for (i = 0; i < 8; i = i + 1) begin
                if (alloc_oh[i] | keep_oh[i]) begin
                    park_on_pool[i] <= park_pool;
                end
            end
            for (i = 0; i < 8; i = i + 1) begin
                if (alloc_oh[i]) begin
                    park_older[i] <= park_oldest ? 8'd0 : (park_valid & ~release_oh);
                end else begin
                    for (j = 0; j < 8; j = j + 1) begin
                        if (alloc_oh[j]) begin
                            park_older[i][j] <= park_oldest;
                        end
                    end
                end
            end
        end
    end

    assign park_free = {3'd0, park_unused[0]} + {3'd0, park_unused[1]}
                     + {3'd0, park_unused[2]} + {3'd0, park_unused[3]}
                     + {3'd0, park_unused[4]} + {3'd0, park_unused[5]}
                     + {3'd0, park_unused[6]} + {3'd0, park_unused[7]};

    // ------------------------------------------------------------------------
    // Replay choice: oldest ready entry, registered
    // ------------------------------------------------------------------------

    wire [7:0] candidate = park_valid & park_ready & ~park_flight;
    reg  [7:0] oldest;

    always @(*) begin : oldest_ready
        integer i;

        for (i = 0; i < 8; i = i + 1) begin
            oldest[i] = candidate[i] & ~|(candidate & park_older[i]);
        end
    end

    reg [2:0] oldest_index;

    always @(*) begin : encode_oldest
        integer i;

        oldest_index = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (oldest[i]) begin
                oldest_index = i[2:0];
            end
        end
    end

    // After a take the choice pauses for one cycle, because the taken entry
    // is marked in flight only on the same edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            replay_valid <= 1'b0;
        end else begin
            replay_valid <= |oldest & ~replay_take;
        end
    end

    always @(posedge clk) begin
        replay_index <= oldest_index;
        replay_op    <= park_entry_kind[oldest_index];
        replay_addr  <= park_addr[oldest_index];
        replay_tag   <= park_entry_tag[oldest_index];
    end

endmodule
