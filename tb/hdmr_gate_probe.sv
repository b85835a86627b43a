module hdmr_gate_probe (
  input          core_clk,
  input          lookup_clk,
  input          scan_en,
  input          rst,
  input          req_valid,
  input  [33:0]  req_line,
  input          inval_read_go,
  input  [3:0]   tag_write,
  input          install_go,
  input  [21:0]  commit_entry,
  input          l1_valid,
  input          l1_inval,
  input  [3:0]   tag_clk,
  input  [3:0]   bias_clk,
  input  [3:0]   tag_ce,
  input  [3:0]   tag_we,
  input  [31:0]  tag_addr,
  input  [127:0] tag_wdata,
  input  [127:0] tag_rdata,
  input  [3:0]   bias_ce,
  input  [3:0]   bias_we,
  input  [31:0]  bias_addr,
  input  [255:0] bias_wdata,
  input  [255:0] bias_rdata
);

  localparam int WAYS = 4;
  localparam int SETS = 256;

  // SHADOW STATE
  // The held sets follow the rule table from the port signals alone, never from the gate enables.
  bit       armed = 1'b0;             // a core reset seen since the start or the last shift
  bit       tag_held_valid;
  bit [7:0] tag_held_set;
  bit       bias_held_valid;
  bit [7:0] bias_held_set;

  bit [31:0] tag_memory [WAYS][SETS];
  bit        tag_known [WAYS][SETS];
  bit [63:0] bias_memory [WAYS][SETS];
  bit        bias_known [WAYS][SETS];

  // Decisions of the previous edge, for the L1 checks
  bit       request_last;
  bit [7:0] request_set_last;
  bit       commit_read_last;
  bit [7:0] commit_set_last;

  // Sampled at the rising core edge, used at the falling one
  bit         edge_checked;
  bit         edge_scan;
  bit         tag_expected;
  bit         bias_expected;
  bit [3:0]   tag_write_edge;
  bit [3:0]   bias_write_edge;
  bit [31:0]  tag_addr_edge;
  bit [127:0] tag_wdata_edge;
  bit [31:0]  bias_addr_edge;
  bit [255:0] bias_wdata_edge;

  bit [3:0] tag_ticked = '0;
  bit [3:0] bias_ticked = '0;

  // Functional core edges from the first core reset on, and those at which each group ticked
  longint tag_ticks = 0;
  longint bias_ticks = 0;
  longint lookup_edges = 0;
  longint core_edges = 0;
  longint lookups_checked = 0;
  longint commits_checked = 0;

  function automatic void forget_contents();
    for (int way = 0; way < WAYS; way++)
      for (int set = 0; set < SETS; set++) begin
        tag_known[way][set] = 1'b0;
        bias_known[way][set] = 1'b0;
      end
  endfunction

  function automatic void check_tags(bit [7:0] set, string user);
    for (int way = 0; way < WAYS; way++)
      if (tag_known[way][set] && tag_rdata[32 * way +: 32] !== tag_memory[way][set])
        $error("%s of set %h: tag way %0d output %h, content %h", user, set, way,
               tag_rdata[32 * way +: 32], tag_memory[way][set]);
  endfunction

  function automatic void check_bias(bit [7:0] set);
    for (int way = 0; way < WAYS; way++)
      if (bias_known[way][set] && bias_rdata[64 * way +: 64] !== bias_memory[way][set])
        $error("lookup of set %h: bias way %0d output %h, content %h", set, way,
               bias_rdata[64 * way +: 64], bias_memory[way][set]);
  endfunction

  // RISING CORE EDGE
  always @(posedge core_clk) begin
    bit [7:0] request_set;
    request_set = req_line[19:12];
    edge_scan = scan_en === 1'b1;
    edge_checked = 1'b0;

    if (edge_scan) begin
      armed = 1'b0;
      forget_contents();
    end else begin
      // Held outputs used by the lookup
      if (armed) begin
        if (l1_valid !== request_last || l1_inval !== commit_read_last)
          $error("L1 holds request %b commit read %b, the port showed %b and %b at the previous edge",
                 l1_valid, l1_inval, request_last, commit_read_last);
        if (request_last) begin
          check_tags(request_set_last, "lookup");
          check_bias(request_set_last);
          lookups_checked++;
        end
        if (commit_read_last) begin
          check_tags(commit_set_last, "commit read");
          commits_checked++;
        end
      end

      // Rule table
      if (rst === 1'b1) begin
        armed = 1'b1;
        tag_expected = 1'b1;
        bias_expected = 1'b1;
        tag_held_valid = 1'b0;
        bias_held_valid = 1'b0;
      end else if (armed) begin
        tag_expected = 1'b0;
        bias_expected = 1'b0;
        if (req_valid === 1'b1) begin
          if (!tag_held_valid || tag_held_set != request_set) begin
            tag_expected = 1'b1;
            tag_held_valid = 1'b1;
            tag_held_set = request_set;
          end
          if (!bias_held_valid || bias_held_set != request_set) begin
            bias_expected = 1'b1;
            bias_held_valid = 1'b1;
            bias_held_set = request_set;
          end
        end else begin
          if (inval_read_go === 1'b1) begin
            tag_expected = 1'b1;
            tag_held_valid = 1'b1;
            tag_held_set = commit_entry[7:0];
          end else if (|tag_write) begin
            tag_expected = 1'b1;
            tag_held_valid = 1'b0;
          end
          if (install_go === 1'b1) begin
            bias_expected = 1'b1;
            bias_held_valid = 1'b0;
          end
        end
      end
      edge_checked = armed;

      // The L1 flops clear in a core reset
      request_last = armed && rst !== 1'b1 && req_valid === 1'b1;
      request_set_last = request_set;
      commit_read_last = armed && rst !== 1'b1 && req_valid !== 1'b1 && inval_read_go === 1'b1;
      commit_set_last = commit_entry[7:0];
      if (armed)
        core_edges++;
    end

    tag_write_edge = tag_ce & tag_we;
    bias_write_edge = bias_ce & bias_we;
    tag_addr_edge = tag_addr;
    tag_wdata_edge = tag_wdata;
    bias_addr_edge = bias_addr;
    bias_wdata_edge = bias_wdata;
  end

  // MACRO CLOCK TICKS
  for (genvar way = 0; way < WAYS; way++) begin : g_tick
    always @(posedge tag_clk[way])
      tag_ticked[way] = 1'b1;

    always @(posedge bias_clk[way])
      bias_ticked[way] = 1'b1;
  end

  always @(posedge lookup_clk)
    if (armed && scan_en !== 1'b1)
      lookup_edges++;

  // FALLING CORE EDGE
  always @(negedge core_clk) begin
    if (edge_checked) begin
      if (tag_ticked != {WAYS{tag_expected}})
        $error("tag macro clocks %b at the last core edge, the rule table gives %s (held set %h valid %b)",
               tag_ticked, tag_expected ? "1111" : "0000", tag_held_set, tag_held_valid);
      if (bias_ticked != {WAYS{bias_expected}})
        $error("bias macro clocks %b at the last core edge, the rule table gives %s (held set %h valid %b)",
               bias_ticked, bias_expected ? "1111" : "0000", bias_held_set, bias_held_valid);
      if (|tag_ticked)
        tag_ticks++;
      if (|bias_ticked)
        bias_ticks++;
    end

    // Contents follow every write the macro pins carried at a tick
    if (!edge_scan)
      for (int way = 0; way < WAYS; way++) begin
        if (tag_ticked[way] && tag_write_edge[way]) begin
          tag_memory[way][tag_addr_edge[8 * way +: 8]] = tag_wdata_edge[32 * way +: 32];
          tag_known[way][tag_addr_edge[8 * way +: 8]] = 1'b1;
        end
        if (bias_ticked[way] && bias_write_edge[way]) begin
          bias_memory[way][bias_addr_edge[8 * way +: 8]] = bias_wdata_edge[64 * way +: 64];
          bias_known[way][bias_addr_edge[8 * way +: 8]] = 1'b1;
        end
      end
    tag_ticked = '0;
    bias_ticked = '0;
  end

  // A run without a checked lookup proves nothing
  final begin
    $display("PROBE gate_ticks tag %0d bias %0d lookup_edges %0d core_edges %0d", tag_ticks, bias_ticks,
             lookup_edges, core_edges);
    $display("PROBE gate_checks lookups %0d commit_reads %0d", lookups_checked, commits_checked);
    if (lookups_checked == 0)
      $error("no lookup was checked against the macro contents");
  end

endmodule

bind hdmr hdmr_gate_probe u_gate_probe (
  .core_clk      (core_clk),
  .lookup_clk    (gclk_lookup),
  .scan_en       (scan_en),
  .rst           (u_lookup.rst),
  .req_valid     (u_lookup.req_valid),
  .req_line      (u_lookup.req_line),
  .inval_read_go (u_lookup.inval_read_go),
  .tag_write     (u_lookup.tag_write),
  .install_go    (u_lookup.install_go),
  .commit_entry  (u_lookup.commit_entry),
  .l1_valid      (u_lookup.l1_valid_q),
  .l1_inval      (u_lookup.l1_inval_q),
  .tag_clk       (u_lookup.tag_clk),
  .bias_clk      (u_lookup.bias_clk),
  .tag_ce        ({u_lookup.u_tag3.u_macro.ce_in, u_lookup.u_tag2.u_macro.ce_in,
                   u_lookup.u_tag1.u_macro.ce_in, u_lookup.u_tag0.u_macro.ce_in}),
  .tag_we        ({u_lookup.u_tag3.u_macro.we_in, u_lookup.u_tag2.u_macro.we_in,
                   u_lookup.u_tag1.u_macro.we_in, u_lookup.u_tag0.u_macro.we_in}),
  .tag_addr      ({u_lookup.u_tag3.u_macro.addr_in, u_lookup.u_tag2.u_macro.addr_in,
                   u_lookup.u_tag1.u_macro.addr_in, u_lookup.u_tag0.u_macro.addr_in}),
  .tag_wdata     ({u_lookup.u_tag3.u_macro.wd_in, u_lookup.u_tag2.u_macro.wd_in,
                   u_lookup.u_tag1.u_macro.wd_in, u_lookup.u_tag0.u_macro.wd_in}),
  .tag_rdata     ({u_lookup.u_tag3.u_macro.rd_out, u_lookup.u_tag2.u_macro.rd_out,
                   u_lookup.u_tag1.u_macro.rd_out, u_lookup.u_tag0.u_macro.rd_out}),
  .bias_ce       ({u_lookup.u_bias3.u_macro.ce_in, u_lookup.u_bias2.u_macro.ce_in,
                   u_lookup.u_bias1.u_macro.ce_in, u_lookup.u_bias0.u_macro.ce_in}),
  .bias_we       ({u_lookup.u_bias3.u_macro.we_in, u_lookup.u_bias2.u_macro.we_in,
                   u_lookup.u_bias1.u_macro.we_in, u_lookup.u_bias0.u_macro.we_in}),
  .bias_addr     ({u_lookup.u_bias3.u_macro.addr_in, u_lookup.u_bias2.u_macro.addr_in,
                   u_lookup.u_bias1.u_macro.addr_in, u_lookup.u_bias0.u_macro.addr_in}),
  .bias_wdata    ({u_lookup.u_bias3.u_macro.wd_in, u_lookup.u_bias2.u_macro.wd_in,
                   u_lookup.u_bias1.u_macro.wd_in, u_lookup.u_bias0.u_macro.wd_in}),
  .bias_rdata    ({u_lookup.u_bias3.u_macro.rd_out, u_lookup.u_bias2.u_macro.rd_out,
                   u_lookup.u_bias1.u_macro.rd_out, u_lookup.u_bias0.u_macro.rd_out})
);
