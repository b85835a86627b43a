// Bias cache lookup, host or device decision, refill and invalidation.
module lookup #(
    parameter SNOOP_ENTRIES = 32
) (
    input         clk,
    input         rst,
    input         scan_en,
    input         req_valid,
    input  [15:0] req_tag,
    input  [33:0] req_line,
    output        bubble_req,
    output        sweep_done,
    output        dec_valid,
    output        dec_host,
    output [15:0] dec_tag,
    output [33:0] dec_line,
    output        refill_req_valid,
    output        refill_req_kind,
    output [33:0] refill_req_line,
    output [2:0]  refill_req_lane,
    input         refill_req_ready,
    input         refill_rsp_valid,
    input         refill_rsp_kind,
    input  [63:0] refill_rsp_word,
    input         refill_rsp_poison,
    input         cmd_valid,
    input  [1:0]  cmd_op,
    input  [29:0] cmd_data,
    output        cmd_done,
    output        cmd_err,
    output [4:0]  flip_free,
    output        dev_enable,
    output        active
);

    localparam WAYS = 4;

    localparam I_IDLE = 3'd0;
    localparam I_READ_PEND = 3'd1;
    localparam I_READ = 3'd2;
    localparam I_WRITE_PEND = 3'd3;
    localparam I_FINISH = 3'd4;

    integer w;
    integer g;

    // FLIP TRACKER AND CONTROL REGISTERS

    wire        flip_match;
    wire [14:0] bias_base;
    wire        stale_valid;
    wire        inval_req;
    wire [21:0] commit_entry;
    wire        inval_done;
    wire        flip_busy;
    reg         sweep_done_q;

    flip u_flip (
        .clk          (clk),
        .rst          (rst),
        .req_valid    (req_valid),
        .req_page     (req_line[33:6]),
        .match        (flip_match),
        .sweep_done   (sweep_done_q),
        .cmd_valid    (cmd_valid),
        .cmd_op       (cmd_op),
        .cmd_data     (cmd_data),
        .cmd_done     (cmd_done),
        .cmd_err      (cmd_err),
        .flip_free    (flip_free),
        .dev_enable   (dev_enable),
        .bias_base    (bias_base),
        .stale_valid  (stale_valid),
        .inval_req    (inval_req),
        .commit_entry (commit_entry),
        .inval_done   (inval_done),
        .busy         (flip_busy)
    );

    // REFILL RECORDS
    // One demand and one prefetch refill may be outstanding, each with the
    // entry it serves and the valid ways of its set.

    wire        demand_start;
    wire        prefetch_start;
    wire [21:0] l2_entry;
    wire [21:0] l2_next_entry;
    wire [7:0]  start_set;
    wire [WAYS-1:0] start_ways;
    wire [7:0]  op_set;
    wire        install_data;
    reg  [WAYS-1:0] tag_write;
    wire [1:0]  round_robin_next;
    wire        demand_taken;
    wire        prefetch_taken;
    wire        demand_install_go;
    wire        prefetch_install_go;
    reg  [1:0]  round_robin_q;         // victim when no way is free

    wire        demand_busy;
    wire        demand_queued;
    wire        demand_install;
    wire        demand_new;
    wire [21:0] demand_entry;
    wire [14:0] demand_base;
    wire [1:0]  demand_victim;
    wire [63:0] demand_word;
    wire        demand_active;

    wire        prefetch_busy;
    wire        prefetch_queued;
    wire        prefetch_install;
    wire        prefetch_new;
    wire [21:0] prefetch_entry;
    wire [14:0] prefetch_base;
    wire [1:0]  prefetch_victim;
    wire [63:0] prefetch_word;
    wire        prefetch_active;

    lookup_refill u_demand (
        .clk             (clk),
        .rst             (rst),
        .start           (demand_start),
        .start_entry     (l2_entry),
        .start_base      (bias_base),
        .start_ways      (start_ways),
        .taken           (demand_taken),
        .stale_valid     (stale_valid),
        .stale_entry     (commit_entry),
        .rsp_valid       (refill_rsp_valid & ~refill_rsp_kind),
        .rsp_word        (refill_rsp_word),
        .rsp_poison      (refill_rsp_poison),
        .install_go      (demand_install_go),
        .write_set       (op_set),
        .write_ways      (tag_write),
        .write_valid     (install_data),
        .victim          (round_robin_next),
        .busy            (demand_busy),
        .queued          (demand_queued),
        .install_pending (demand_install),
        .new_install     (demand_new),
        .entry           (demand_entry),
        .base            (demand_base),
        .way             (demand_victim),
        .word            (demand_word),
        .active          (demand_active)
    );

    lookup_refill u_prefetch (
        .clk             (clk),
        .rst             (rst),
        .start           (prefetch_start),
        .start_entry     (l2_next_entry),
        .start_base      (bias_base),
        .start_ways      (start_ways),
        .taken           (prefetch_taken),
        .stale_valid     (stale_valid),
        .stale_entry     (commit_entry),
        .rsp_valid       (refill_rsp_valid & refill_rsp_kind),
        .rsp_word        (refill_rsp_word),
        .rsp_poison      (refill_rsp_poison),
        .install_go      (prefetch_install_go),
        .write_set       (op_set),
        .write_ways      (tag_write),
        .write_valid     (install_data),
        .victim          (round_robin_next),
        .busy            (prefetch_busy),
        .queued          (prefetch_queued),
        .install_pending (prefetch_install),
        .new_install     (prefetch_new),
        .entry           (prefetch_entry),
        .base            (prefetch_base),
        .way             (prefetch_victim),
        .word            (prefetch_word),
        .active          (prefetch_active)
    );

    // MACRO PORT
    // A request in L0 always owns the port. Sweep, invalidation and install
    // take the first cycle in which L0 is empty, in that order.

    reg  [7:0]  sweep_set_q;
    reg  [2:0]  inval_state_q;
    reg  [3:0]  inval_ways_q;          // ways that hold the committed entry

    wire sweeping = ~sweep_done_q;
    wire port_free = ~req_valid;
    wire inval_read_pend = (inval_state_q == I_READ_PEND);
    wire inval_write_pend = (inval_state_q == I_WRITE_PEND);
    wire inval_pend = inval_read_pend | inval_write_pend;
    wire install_pend = demand_install | prefetch_install;

    wire sweep_go = port_free & sweeping;
    wire inval_read_go = port_free & ~sweeping & inval_read_pend;
    wire inval_write_go = port_free & ~sweeping & inval_write_pend;
    wire install_go = port_free & ~sweeping & ~inval_pend & install_pend;

    assign demand_install_go = install_go & demand_install;
    assign prefetch_install_go = install_go & ~demand_install;

    // Install source
    wire [21:0] install_entry = demand_install ? demand_entry : prefetch_entry;
    wire [1:0]  install_way = demand_install ? demand_victim : prefetch_victim;
    wire [63:0] install_word = demand_install ? demand_word : prefetch_word;

    assign op_set = sweeping ? sweep_set_q : (inval_pend ? commit_entry[7:0] : install_entry[7:0]);
    wire [7:0] port_set = req_valid ? req_line[19:12] : op_set;

    assign install_data = ~sweeping & ~inval_pend;
    wire [31:0] tag_wdata = install_data ? {17'd0, 1'b1, install_entry[21:8]} : 32'd0;

    reg [WAYS-1:0] bias_write;

    always @(*) begin
        for (w = 0; w < WAYS; w = w + 1) begin
            bias_write[w] = install_go & (install_way == w[1:0]);
            tag_write[w] = sweep_go | (inval_write_go & inval_ways_q[w]) | bias_write[w];
        end
    end

    wire [WAYS-1:0] tag_ce = {WAYS{req_valid | inval_read_go}} | tag_write;
    wire [WAYS-1:0] bias_ce = {WAYS{req_valid}} | bias_write;

    // HELD SETS
    // A macro output holds its last read while the macro clock is stopped,
    // so each group is clocked only when its output must change. Any write
    // clears the group's held set, since the output after a write cycle is
    // the old word of the written set.

    reg  [7:0] tag_held_set_q;
    reg        tag_held_valid_q;
    reg  [7:0] bias_held_set_q;
    reg        bias_held_valid_q;

    wire [7:0] req_set = req_line[19:12];
    wire tag_req_new = req_valid & (~tag_held_valid_q | (tag_held_set_q != req_set));
    wire bias_req_new = req_valid & (~bias_held_valid_q | (bias_held_set_q != req_set));
    wire tag_any_write = |tag_write;

    // A commit's set read comes only with L0 empty, so it needs its own term
    wire tag_clk_en = rst | tag_req_new | inval_read_go | tag_any_write;
    wire bias_clk_en = rst | bias_req_new | install_go;

    always @(posedge clk) begin
        if (rst) begin
            tag_held_valid_q <= 1'b0;
        end else if (tag_req_new) begin
            tag_held_valid_q <= 1'b1;
            tag_held_set_q <= req_set;
        end else if (inval_read_go) begin
            tag_held_valid_q <= 1'b1;
            tag_held_set_q <= commit_entry[7:0];
        end else if (tag_any_write) begin
            tag_held_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bias_held_valid_q <= 1'b0;
        end else if (bias_req_new) begin
            bias_held_valid_q <= 1'b1;
            bias_held_set_q <= req_set;
        end else if (install_go) begin
            bias_held_valid_q <= 1'b0;
        end
    end

    // MACRO CLOCK GATES
    // One gate per macro, opened by scan_en in shift like the regional gates

    wire [WAYS-1:0] tag_clk;
    wire [WAYS-1:0] bias_clk;

    genvar m;
    generate
        for (m = 0; m < WAYS; m = m + 1) begin : g_macro_gate
            clock_gate u_tag_gate (
                .clk         (clk),
                .enable      (tag_clk_en),
                .test_enable (scan_en),
                .gclk        (tag_clk[m])
            );

            clock_gate u_bias_gate (
                .clk         (clk),
                .enable      (bias_clk_en),
                .test_enable (scan_en),
                .gclk        (bias_clk[m])
            );
        end
    endgenerate

    // VALID WAYS RECORD
    // A copy of the valid bit of every tag word. Each tag write is
    // registered and copied here at the next edge, which keeps the row
    // decode and the record gates off the tag gate enable. A refill reads
    // the ways of its set here when it starts, because the prefetch's set is
    // never read from the macros.

    localparam SETS = 256;

    reg  [WAYS-1:0] record_write_q;    // ways written in the last cycle
    reg  [7:0]      record_set_q;
    reg             record_valid_q;    // valid bit they were given
    wire [WAYS-1:0] record_clk;
    wire [WAYS-1:0] record_ways;

    // No reset, so that the sweep writes made while the core reset is held
    // reach the record as well
    always @(posedge clk) begin
        record_write_q <= tag_write;
        record_set_q <= op_set;
        record_valid_q <= install_data;
    end

    generate
        for (m = 0; m < WAYS; m = m + 1) begin : g_record
            reg [SETS-1:0] valid_q;
            integer        s;

            clock_gate u_record_gate (
                .clk         (clk),
                .enable      (record_write_q[m]),
                .test_enable (scan_en),
                .gclk        (record_clk[m])
            );

            always @(posedge record_clk[m]) begin
                for (s = 0; s < SETS; s = s + 1) begin
                    if (record_set_q == s[7:0])
                        valid_q[s] <= record_valid_q;
                end
            end

            assign record_ways[m] = valid_q[start_set];
        end
    endgenerate

    // The write still on its way into the record is forwarded here, and the
    // write of the start cycle by the refill record itself.
    wire [WAYS-1:0] record_pending = record_write_q & {WAYS{record_set_q == start_set}};

    assign start_ways = (record_ways & ~record_pending) | (record_pending & {WAYS{record_valid_q}});

    // TAG AND BIAS MACROS

    wire [31:0] tag_rdata [0:WAYS-1];
    wire [63:0] bias_rdata [0:WAYS-1];

    ram_tag u_tag0 (
        .clk   (tag_clk[0]),
        .ce    (tag_ce[0]),
        .we    (tag_write[0]),
        .addr  (port_set),
        .wdata (tag_wdata),
        .rdata (tag_rdata[0])
    );

    ram_tag u_tag1 (
        .clk   (tag_clk[1]),
        .ce    (tag_ce[1]),
        .we    (tag_write[1]),
        .addr  (port_set),
        .wdata (tag_wdata),
        .rdata (tag_rdata[1])
    );

    ram_tag u_tag2 (
        .clk   (tag_clk[2]),
        .ce    (tag_ce[2]),
        .we    (tag_write[2]),
        .addr  (port_set),
        .wdata (tag_wdata),
        .rdata (tag_rdata[2])
    );

    ram_tag u_tag3 (
        .clk   (tag_clk[3]),
        .ce    (tag_ce[3]),
        .we    (tag_write[3]),
        .addr  (port_set),
        .wdata (tag_wdata),
        .rdata (tag_rdata[3])
    );

    ram_bias u_bias0 (
        .clk   (bias_clk[0]),
        .ce    (bias_ce[0]),
        .we    (bias_write[0]),
        .addr  (port_set),
        .wdata (install_word),
        .rdata (bias_rdata[0])
    );

    ram_bias u_bias1 (
        .clk   (bias_clk[1]),
        .ce    (bias_ce[1]),
        .we    (bias_write[1]),
        .addr  (port_set),
        .wdata (install_word),
        .rdata (bias_rdata[1])
    );

    ram_bias u_bias2 (
        .clk   (bias_clk[2]),
        .ce    (bias_ce[2]),
        .we    (bias_write[2]),
        .addr  (port_set),
        .wdata (install_word),
        .rdata (bias_rdata[2])
    );

    ram_bias u_bias3 (
        .clk   (bias_clk[3]),
        .ce    (bias_ce[3]),
        .we    (bias_write[3]),
        .addr  (port_set),
        .wdata (install_word),
        .rdata (bias_rdata[3])
    );

    // SWEEP

    always @(posedge clk) begin
        if (rst) begin
            sweep_set_q <= 8'd0;
            sweep_done_q <= 1'b0;
        end else if (sweep_go) begin
            sweep_set_q <= sweep_set_q + 8'd1;
            if (sweep_set_q == 8'hFF)
                sweep_done_q <= 1'b1;
        end
    end

    // L1 REGISTERS
    // The page within the entry is decoded into two one-hot groups here, so
    // the bit select in L1 is a shallow AND-OR. A commit read loads its tag
    // into the compare register.

    reg         l1_valid_q;
    reg         l1_inval_q;
    reg  [15:0] l1_tag_q;
    reg  [33:0] l1_line_q;
    reg  [13:0] l1_compare_q;          // cache tag to compare
    reg  [7:0]  l1_low_q;              // one-hot page[2:0]
    reg  [7:0]  l1_high_q;             // one-hot page[5:3]

    wire [7:0] page_low = 8'd1 << req_line[8:6];
    wire [7:0] page_high = 8'd1 << req_line[11:9];

    always @(posedge clk) begin
        if (rst) begin
            l1_valid_q <= 1'b0;
            l1_inval_q <= 1'b0;
        end else begin
            l1_valid_q <= req_valid;
            l1_inval_q <= inval_read_go;
        end
    end

    // The request fields of link_in change only when a request is captured,
    // which makes the region active in the next cycle. These registers can
    // therefore load without an enable and still never change while the
    // region is idle, which keeps req_valid off their 66 enables.
    always @(posedge clk) begin
        l1_tag_q <= req_tag;
        l1_line_q <= req_line;
        l1_low_q <= page_low;
        l1_high_q <= page_high;
    end

    always @(posedge clk) begin
        if (req_valid)
            l1_compare_q <= req_line[33:20];
        else if (inval_read_go)
            l1_compare_q <= commit_entry[21:8];
    end

    // L1 DECISION
    // This is the critical path of the block. It runs from the macro outputs
    // through compare, bit select and way OR into the decision register.

    reg [WAYS-1:0] way_hit;
    reg [WAYS-1:0] way_device;
    reg [7:0]      group_bit;

    always @(*) begin
        for (w = 0; w < WAYS; w = w + 1) begin
            way_hit[w] = tag_rdata[w][14] & (tag_rdata[w][13:0] == l1_compare_q);
            for (g = 0; g < 8; g = g + 1)
                group_bit[g] = |(bias_rdata[w][8*g +: 8] & l1_low_q);
            way_device[w] = way_hit[w] & |(group_bit & l1_high_q);
        end
    end

    wire any_hit = |way_hit;
    wire device = |way_device;
    wire host = ~device | flip_match | ~dev_enable;

    // L2 REGISTERS

    reg         dec_valid_q;
    reg         dec_host_q;
    reg  [15:0] dec_tag_q;
    reg  [33:0] dec_line_q;
    reg         l2_miss_q;
    reg         l2_upper_q;
    reg  [21:0] l2_next_entry_q;

    always @(posedge clk) begin
        if (rst) begin
            dec_valid_q <= 1'b0;
            dec_host_q <= 1'b1;
            l2_miss_q <= 1'b0;
            l2_upper_q <= 1'b0;
        end else begin
            dec_valid_q <= l1_valid_q;
            l2_miss_q <= l1_valid_q & ~any_hit;
            l2_upper_q <= l1_valid_q & any_hit & l1_line_q[11];
            if (l1_valid_q)
                dec_host_q <= host;
        end
    end

    // Loaded without an enable for the same reason as the L1 fields
    always @(posedge clk) begin
        dec_tag_q <= l1_tag_q;
        dec_line_q <= l1_line_q;
        l2_next_entry_q <= l1_line_q[33:12] + 22'd1;
    end

    always @(posedge clk) begin
        if (l1_inval_q)
            inval_ways_q <= way_hit;
    end

    assign dec_valid = dec_valid_q;
    assign dec_host = dec_host_q;
    assign dec_tag = dec_tag_q;
    assign dec_line = dec_line_q;

    // REFILL START
    // Misses start refills from L2. No refill starts while DEV_EN is 0,
    // because BIAS_BASE may not yet point at the bias table.

    reg         last_valid_q;
    reg  [21:0] last_entry_q;          // entry that last triggered a prefetch

    assign l2_entry = dec_line_q[33:12];
    assign l2_next_entry = l2_next_entry_q;

    wire prefetch_holds_entry = prefetch_busy & (prefetch_entry == l2_entry);
    wire demand_holds_next = demand_busy & (demand_entry == l2_next_entry_q);
    wire new_trigger = ~last_valid_q | (last_entry_q != l2_entry);
    wire prefetch_trigger = l2_upper_q & dev_enable & new_trigger & ~prefetch_busy;

    assign demand_start = l2_miss_q & dev_enable & ~demand_busy & ~prefetch_holds_entry;
    assign prefetch_start = prefetch_trigger & ~demand_holds_next;

    // A miss and an upper-half hit never share L2, so one record read
    // serves both starts
    assign start_set = l2_miss_q ? l2_entry[7:0] : l2_next_entry_q[7:0];

    always @(posedge clk) begin
        if (rst) begin
            last_valid_q <= 1'b0;
        end else if (prefetch_trigger) begin
            last_valid_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (prefetch_trigger)
            last_entry_q <= l2_entry;
    end

    // Victim of an install into a full set. The records choose one cycle
    // ahead, so they take the pointer after this cycle's install.
    assign round_robin_next = install_go ? round_robin_q + 2'd1 : round_robin_q;

    always @(posedge clk) begin
        if (rst)
            round_robin_q <= 2'd0;
        else
            round_robin_q <= round_robin_next;
    end

    // REFILL REQUEST OUTPUT
    // Demand first. The register holds its request until dispatch takes it.

    reg         out_valid_q;
    reg         out_kind_q;
    reg  [33:0] out_line_q;
    reg  [2:0]  out_lane_q;

    wire out_free = ~out_valid_q | refill_req_ready;

    assign demand_taken = out_free & demand_queued;
    assign prefetch_taken = out_free & ~demand_queued & prefetch_queued;

    always @(posedge clk) begin
        if (rst)
            out_valid_q <= 1'b0;
        else if (out_free)
            out_valid_q <= demand_queued | prefetch_queued;
    end

    always @(posedge clk) begin
        if (demand_taken) begin
            out_kind_q <= 1'b0;
            out_line_q <= {demand_base, demand_entry[21:3]};
            out_lane_q <= demand_entry[2:0];
        end else if (prefetch_taken) begin
            out_kind_q <= 1'b1;
            out_line_q <= {prefetch_base, prefetch_entry[21:3]};
            out_lane_q <= prefetch_entry[2:0];
        end
    end

    assign refill_req_valid = out_valid_q;
    assign refill_req_kind = out_kind_q;
    assign refill_req_line = out_line_q;
    assign refill_req_lane = out_lane_q;

    // COMMIT INVALIDATION
    // Read the set, register the ways holding the entry, then write those
    // tag macros only.

    always @(posedge clk) begin
        if (rst) begin
            inval_state_q <= I_IDLE;
        end else begin
            case (inval_state_q)
                I_IDLE: begin
                    if (inval_req)
                        inval_state_q <= I_READ_PEND;
                end
                I_READ_PEND: begin
                    if (inval_read_go)
                        inval_state_q <= I_READ;
                end
                I_READ: begin
                    inval_state_q <= I_WRITE_PEND;
                end
                I_WRITE_PEND: begin
                    if (inval_write_go)
                        inval_state_q <= I_FINISH;
                end
                default: begin
                    inval_state_q <= I_IDLE;
                end
            endcase
        end
    end

    assign inval_done = (inval_state_q == I_FINISH);

    // ADMISSION BUBBLES
    // Each port operation asks for one empty L0 cycle, one pulse per
    // operation. An operation that finds L0 empty earlier leaves its bubble
    // unused, which costs nothing but one admission cycle.

    reg  [1:0] owed_q;
    reg        bubble_q;

    wire [1:0] new_ops = {1'b0, (inval_state_q == I_IDLE) & inval_req} + {1'b0, inval_state_q == I_READ} + {1'b0, demand_new} + {1'b0, prefetch_new};
    wire [2:0] owed_total = {1'b0, owed_q} + {1'b0, new_ops};
    wire       owe = (owed_total != 3'd0);

    always @(posedge clk) begin
        if (rst) begin
            owed_q <= 2'd0;
            bubble_q <= 1'b0;
        end else begin
            owed_q <= owed_total[1:0] - {1'b0, owe};
            bubble_q <= owe;
        end
    end

    assign bubble_req = bubble_q;
    assign sweep_done = sweep_done_q;

    // REGION ACTIVITY

    assign active = req_valid | l1_valid_q | l1_inval_q | dec_valid_q | refill_rsp_valid | cmd_valid | flip_busy | sweeping | bubble_q | (owed_q != 2'd0) | (inval_state_q != I_IDLE) | demand_active | prefetch_active | out_valid_q;

endmodule
