// One outstanding bias cache refill, from its start to the end of its install.
module lookup_refill (
    input         clk,
    input         rst,
    input         start,
    input  [21:0] start_entry,
    input  [14:0] start_base,
    input  [3:0]  start_ways,
    input         taken,
    input         stale_valid,
    input  [21:0] stale_entry,
    input         rsp_valid,
    input  [63:0] rsp_word,
    input         rsp_poison,
    input         install_go,
    input  [7:0]  write_set,
    input  [3:0]  write_ways,
    input         write_valid,
    input  [1:0]  victim,
    output        busy,
    output        queued,
    output        install_pending,
    output        new_install,
    output [21:0] entry,
    output [14:0] base,
    output [1:0]  way,
    output [63:0] word,
    output        active
);

    localparam S_FREE = 3'd0;
    localparam S_WAIT = 3'd1;
    localparam S_INSTALL = 3'd2;
    localparam S_DRAIN1 = 3'd3;
    localparam S_DRAIN2 = 3'd4;

    reg  [2:0]  state_q;
    reg         queued_q;          // request not yet in the output register
    reg         stale_q;
    reg         install_q;         // same as S_INSTALL, drives the install select
    reg  [21:0] entry_q;
    reg  [14:0] base_q;
    reg  [3:0]  ways_q;            // valid ways of the entry's set
    reg  [1:0]  way_q;             // way the install writes
    reg  [63:0] word_q;

    wire stale_hit = stale_valid & (stale_entry == entry_q);
    wire waiting = (state_q == S_WAIT);
    wire drop = waiting & rsp_valid & (rsp_poison | stale_q | stale_hit);
    wire accept = waiting & rsp_valid & ~rsp_poison & ~stale_q & ~stale_hit;

    // RECORD STATE
    // The record stays busy for two cycles after the install write, so a
    // lookup that read the set before the write cannot start a second refill.
    always @(posedge clk) begin
        if (rst) begin
            state_q <= S_FREE;
        end else begin
            case (state_q)
                S_FREE: begin
                    if (start)
                        state_q <= S_WAIT;
                end
                S_WAIT: begin
                    if (drop)
                        state_q <= S_FREE;
                    else if (accept)
                        state_q <= S_INSTALL;
                end
                S_INSTALL: begin
                    if (install_go)
                        state_q <= S_DRAIN1;
                    else if (stale_hit)
                        state_q <= S_FREE;
                end
                S_DRAIN1: begin
                    state_q <= S_DRAIN2;
                end
                default: begin
                    state_q <= S_FREE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst)
            install_q <= 1'b0;
        else if (accept)
            install_q <= 1'b1;
        else if (install_go | stale_hit)
            install_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            queued_q <= 1'b0;
        else if (start)
            queued_q <= 1'b1;
        else if (taken)
            queued_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            stale_q <= 1'b0;
        else if (start)
            stale_q <= 1'b0;
        else if (waiting & stale_hit)
            stale_q <= 1'b1;
    end

    // RECORD FIELDS

    always @(posedge clk) begin
        if (start) begin
            entry_q <= start_entry;
            base_q <= start_base;
        end
    end

    // INSTALL WAY
    // The valid ways of the set follow every tag write to it from the start
    // cycle on, that cycle's write included. The way is chosen one cycle
    // ahead from the ways after this cycle's write, so that the install
    // decode starts at a register.

    wire [7:0] entry_set = start ? start_entry[7:0] : entry_q[7:0];
    wire [3:0] written = write_ways & {4{write_set == entry_set}};
    wire [3:0] ways_before = start ? start_ways : ways_q;
    wire [3:0] ways_next = (ways_before & ~written) | (written & {4{write_valid}});
    wire [1:0] free_way = ~ways_next[0] ? 2'd0 : (~ways_next[1] ? 2'd1 : (~ways_next[2] ? 2'd2 : 2'd3));

    always @(posedge clk) begin
        ways_q <= ways_next;
        way_q <= (&ways_next) ? victim : free_way;
    end

    always @(posedge clk) begin
        if (accept)
            word_q <= rsp_word;
    end

    assign busy = (state_q != S_FREE);
    assign queued = queued_q;
    assign install_pending = install_q;
    assign new_install = accept;
    assign entry = entry_q;
    assign base = base_q;
    assign way = way_q;
    assign word = word_q;
    assign active = queued_q | (state_q == S_INSTALL) | (state_q == S_DRAIN1) | (state_q == S_DRAIN2);

endmodule
