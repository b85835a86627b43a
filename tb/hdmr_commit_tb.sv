`timescale 1ns/1ps
`include "tb/hdmr_ref.sv"

module hdmr_commit_tb;

  import hdmr_ref_pkg::*;

  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_BIAS_BASE = 12'h008;
  localparam bit [11:0] ADDR_FLIP_START = 12'h010;
  localparam bit [11:0] ADDR_FLIP_COMMIT = 12'h014;

  localparam bit [14:0] TABLE_BASE = 15'h0011;
  localparam real DRIVE_SKEW = 0.1;
  localparam int MEMORY_LATENCY = 20;        // clk_mem cycles
  localparam int HOST_DELAY = 10;            // core cycles
  localparam longint WATCHDOG_CYCLES = 20000;

  // The committed entry sits in set C, the request ahead of the commit reads set S
  localparam bit [21:0] COMMIT_ENTRY = {14'h0123, 8'h45};
  localparam bit [21:0] OTHER_ENTRY = {14'h0321, 8'h9A};
  localparam int FLIP_PAGE = 3;

  localparam byte PATH_NONE = 0;
  localparam byte PATH_HOST = 1;
  localparam byte PATH_DEVICE = 2;

  // CLOCKS AND PORTS
  reg clk_core = 1'b0;
  reg clk_mem = 1'b0;
  reg pclk = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_mem_n = 1'b0;
  reg presetn = 1'b0;
  real core_period;

  reg          lnk_req_valid = 1'b0;
  wire         lnk_req_ready;
  reg  [127:0] lnk_req_data = '0;
  wire         lnk_hreq_valid;
  reg          lnk_hreq_ready = 1'b0;
  wire [63:0]  lnk_hreq_data;
  wire         lnk_rsp_valid;
  reg          lnk_rsp_ready = 1'b0;
  wire [511:0] lnk_rsp_data;
  wire [15:0]  lnk_rsp_tag;
  wire [1:0]   lnk_rsp_status;
  reg          lnk_hrsp_valid = 1'b0;
  wire         lnk_hrsp_ready;
  reg  [5:0]   lnk_hrsp_tag = '0;
  reg          lnk_hrsp_has_data = 1'b0;
  reg  [511:0] lnk_hrsp_data = '0;
  wire         mem_req_valid;
  reg          mem_req_ready = 1'b0;
  wire [63:0]  mem_req_data;
  reg          mem_rsp_valid = 1'b0;
  reg  [6:0]   mem_rsp_tag = '0;
  reg  [575:0] mem_rsp_data = '0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = '0;
  reg  [31:0]  apb_pwdata = '0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  hdmr dut (
    .clk_core          (clk_core),
    .clk_mem           (clk_mem),
    .pclk              (pclk),
    .scan_clk          (scan_clk),
    .rst_core_n        (rst_core_n),
    .rst_mem_n         (rst_mem_n),
    .presetn           (presetn),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out),
    .lnk_req_valid     (lnk_req_valid),
    .lnk_req_ready     (lnk_req_ready),
    .lnk_req_data      (lnk_req_data),
    .lnk_hreq_valid    (lnk_hreq_valid),
    .lnk_hreq_ready    (lnk_hreq_ready),
    .lnk_hreq_data     (lnk_hreq_data),
    .lnk_rsp_valid     (lnk_rsp_valid),
    .lnk_rsp_ready     (lnk_rsp_ready),
    .lnk_rsp_data      (lnk_rsp_data),
    .lnk_rsp_tag       (lnk_rsp_tag),
    .lnk_rsp_status    (lnk_rsp_status),
    .lnk_hrsp_valid    (lnk_hrsp_valid),
    .lnk_hrsp_ready    (lnk_hrsp_ready),
    .lnk_hrsp_tag      (lnk_hrsp_tag),
    .lnk_hrsp_has_data (lnk_hrsp_has_data),
    .lnk_hrsp_data     (lnk_hrsp_data),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_data      (mem_req_data),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_tag       (mem_rsp_tag),
    .mem_rsp_data      (mem_rsp_data),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.17;
    forever #(0.938 / 2.0) clk_mem = ~clk_mem;
  end

  initial begin
    #0.31;
    forever #5.0 pclk = ~pclk;
  end

  // RUN STATE
  int     errors = 0;
  longint core_cycle = 0;
  longint mem_cycle = 0;
  bit     finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at core cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > WATCHDOG_CYCLES && !finished) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", core_cycle));
      finish_run();
    end
  end

  always @(posedge clk_mem)
    mem_cycle <= mem_cycle + 1;

  // READS IN FLIGHT
  typedef struct {
    line_t      line;
    bit         host;
    bit         device;
    line_data_t host_data;
  } read_t;

  read_t     reads[bit [15:0]];
  bit [15:0] last_tag;
  byte       last_path;
  bit        last_done;

  function automatic int read_of_line(line_t line, output bit [15:0] tag);
    foreach (reads[key])
      if (reads[key].line == line) begin
        tag = key;
        return 1;
      end
    return 0;
  endfunction

  // REQUEST DRIVER
  bit        request_held = 1'b0;
  bit        request_new = 1'b0;
  line_t     request_line;
  bit [15:0] request_tag = 16'h0100;

  always @(posedge clk_core) begin
    if (lnk_req_valid && lnk_req_ready === 1'b1)
      request_held = 1'b0;
    if (request_new) begin
      request_new = 1'b0;
      request_held = 1'b1;
    end
    lnk_req_valid <= request_held;
    lnk_req_data <= {78'h0, request_line, request_tag};
  end

  // RESPONSE SINK
  always @(posedge clk_core) begin
    if (rst_core_n && lnk_rsp_valid === 1'b1 && lnk_rsp_ready) begin
      if (!reads.exists(lnk_rsp_tag))
        fail($sformatf("response of tag %h, which no read carries", lnk_rsp_tag));
      else begin
        read_t read;
        read = reads[lnk_rsp_tag];
        if (lnk_rsp_status !== 2'd0)
          fail($sformatf("response of line %h has status %0d", read.line, lnk_rsp_status));
        if (read.host && read.device)
          fail($sformatf("read of line %h went both to the host and to memory", read.line));
        else if (read.host && lnk_rsp_data !== read.host_data)
          fail($sformatf("response of line %h differs from the host's data", read.line));
        else if (read.device && lnk_rsp_data !== line_data(read.line, 0))
          fail($sformatf("response of line %h differs from the memory line", read.line));
        else if (!read.host && !read.device)
          fail($sformatf("response of line %h without a host or memory read", read.line));
        last_path = read.host ? PATH_HOST : (read.device ? PATH_DEVICE : PATH_NONE);
        last_done = lnk_rsp_tag == last_tag;
        reads.delete(lnk_rsp_tag);
      end
    end
    lnk_rsp_ready <= 1'b1;
  end

  // HOST MODEL
  // Every answer carries data, so a host-path read never reaches memory.
  typedef struct {
    bit [5:0]   snoop;
    longint     due;
    line_data_t data;
  } answer_t;

  answer_t     answers[$];
  int unsigned host_version = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      answers.delete();
      lnk_hrsp_valid <= 1'b0;
      lnk_hreq_ready <= 1'b0;
    end else begin
      if (lnk_hreq_valid === 1'b1 && lnk_hreq_ready) begin
        answer_t   answer;
        bit [15:0] tag;
        host_version++;
        answer.snoop = lnk_hreq_data[39:34];
        answer.due = core_cycle + HOST_DELAY;
        answer.data = line_data(lnk_hreq_data[33:0], 32'h0400_0000 | host_version);
        if (read_of_line(lnk_hreq_data[33:0], tag)) begin
          reads[tag].host = 1'b1;
          reads[tag].host_data = answer.data;
        end else
          fail($sformatf("host request for line %h, which no read carries", lnk_hreq_data[33:0]));
        answers.push_back(answer);
      end
      if (lnk_hrsp_valid && lnk_hrsp_ready === 1'b1)
        void'(answers.pop_front());
      if (answers.size() != 0 && answers[0].due <= core_cycle) begin
        lnk_hrsp_valid <= 1'b1;
        lnk_hrsp_tag <= answers[0].snoop;
        lnk_hrsp_has_data <= 1'b1;
        lnk_hrsp_data <= answers[0].data;
      end else
        lnk_hrsp_valid <= 1'b0;
      lnk_hreq_ready <= 1'b1;
    end
  end

  // MEMORY MODEL
  // Returns in request order after a fixed latency. Lines of the bias table hold the words of bias_word.
  typedef struct {
    bit [6:0] slot;
    line_t    line;
    longint   due;
  } memory_read_t;

  memory_read_t memory_reads[$];
  bit [63:0]    bias_word[bit [21:0]];
  int           refills_returned = 0;

  function automatic line_data_t memory_line(line_t line);
    line_data_t data;
    bit [21:0]  entry;
    if (line[33:19] != TABLE_BASE)
      return line_data(line, 0);
    for (int k = 0; k < 8; k++) begin
      entry = {line[18:0], k[2:0]};
      data[64 * k +: 64] = bias_word.exists(entry) ? bias_word[entry] : 64'h0;
    end
    return data;
  endfunction

  always @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      mem_req_ready <= 1'b0;
      mem_rsp_valid <= 1'b0;
      memory_reads.delete();
    end else begin
      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        memory_read_t read;
        bit [15:0]    tag;
        read.slot = mem_req_data[40:34];
        read.line = mem_req_data[33:0];
        read.due = mem_cycle + MEMORY_LATENCY;
        if (read.slot < 7'd126) begin
          if (read_of_line(read.line, tag))
            reads[tag].device = 1'b1;
          else
            fail($sformatf("memory read of line %h, which no read carries", read.line));
        end else if (read.line[33:19] != TABLE_BASE)
          fail($sformatf("refill of line %h outside the bias table", read.line));
        memory_reads.push_back(read);
      end
      if (memory_reads.size() != 0 && memory_reads[0].due <= mem_cycle) begin
        memory_read_t read;
        read = memory_reads.pop_front();
        if (read.slot >= 7'd126)
          refills_returned++;
        mem_rsp_valid <= 1'b1;
        mem_rsp_tag <= read.slot;
        mem_rsp_data <= encode_line(memory_line(read.line));
      end else
        mem_rsp_valid <= 1'b0;
      mem_req_ready <= 1'b1;
    end
  end

  // APB
  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    int cycles;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 400);
    if (cycles >= 400) begin
      fail($sformatf("APB write %h to %h hangs", value, address));
      finish_run();
    end
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB write %h to %h completed with pslverr", value, address));
    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // READS
  function automatic line_t line_of(bit [21:0] entry, int page, int offset);
    return {entry, page[5:0], offset[5:0]};
  endfunction

  function automatic string path_name(byte path);
    return path == PATH_HOST ? "the host" : (path == PATH_DEVICE ? "the device" : "no");
  endfunction

  // One read at a time, so every host and memory request belongs to the read in flight
  task automatic read_path(line_t line, output byte path);
    int waited;
    @(posedge clk_core);
    request_tag++;
    request_line = line;
    last_tag = request_tag;
    last_done = 1'b0;
    reads[request_tag] = '{line: line, host: 1'b0, device: 1'b0, host_data: '0};
    request_new = 1'b1;
    waited = 0;
    while (!last_done && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!last_done) begin
      fail($sformatf("read of line %h got no response", line));
      finish_run();
    end
    path = last_path;
  endtask

  task automatic expect_path(line_t line, byte wanted, string what);
    byte path;
    read_path(line, path);
    $display("%s: line %h took %s path", what, line, path_name(path));
    if (path != wanted)
      fail($sformatf("%s: line %h took %s path, %s path required", what, line, path_name(path), path_name(wanted)));
  endtask

  // A lone read in the lower half misses and starts a demand refill of its entry, with no prefetch
  task automatic warm_entry(bit [21:0] entry);
    byte path;
    int  refills_before;
    int  waited;
    refills_before = refills_returned;
    read_path(line_of(entry, 0, 0), path);
    waited = 0;
    while (refills_returned == refills_before && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (refills_returned == refills_before)
      fail($sformatf("a miss on entry %h started no refill", entry));
    repeat (64) @(posedge clk_core);
  endtask

  // MAIN
  initial begin
    bit [27:0] page;
    int        waited;

    bias_word[COMMIT_ENTRY] = 64'hFFFF_FFFF_FFFF_FFFF;
    bias_word[OTHER_ENTRY] = 64'hFFFF_FFFF_FFFF_FFFF;
    page = {COMMIT_ENTRY, 6'(FLIP_PAGE)};

    // Bring-up
    fork
      begin
        repeat (20) @(posedge clk_core);
        #(DRIVE_SKEW) rst_core_n = 1'b1;
      end
      begin
        repeat (24) @(negedge clk_mem);
        rst_mem_n = 1'b1;
      end
      begin
        repeat (6) @(posedge pclk);
        #(DRIVE_SKEW) presetn = 1'b1;
      end
    join
    waited = 0;
    while (lnk_req_ready !== 1'b1 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (lnk_req_ready !== 1'b1) begin
      fail("lnk_req_ready never rose after the reset");
      finish_run();
    end
    apb_write(ADDR_BIAS_BASE, {17'h0, TABLE_BASE});
    apb_write(ADDR_CTRL, 32'h1);

    // Both entries cached with device bias
    warm_entry(COMMIT_ENTRY);
    warm_entry(OTHER_ENTRY);
    expect_path(line_of(COMMIT_ENTRY, FLIP_PAGE, 1), PATH_DEVICE, "committed entry cached");
    expect_path(line_of(OTHER_ENTRY, 2, 1), PATH_DEVICE, "other entry cached");

    // Flip of one page to host bias
    apb_write(ADDR_FLIP_START, {4'h0, page});
    expect_path(line_of(COMMIT_ENTRY, FLIP_PAGE, 2), PATH_HOST, "page with a live flip");
    bias_word[COMMIT_ENTRY][FLIP_PAGE] = 1'b0;

    // The last lookup before the commit reads the other set, and the commit's set read then
    // comes with L0 empty.
    expect_path(line_of(OTHER_ENTRY, 2, 2), PATH_DEVICE, "request to the other set");
    repeat (20) @(posedge clk_core);
    apb_write(ADDR_FLIP_COMMIT, {4'h0, page});

    // The tracker entry is released, so only the invalidation keeps the old bias out
    expect_path(line_of(COMMIT_ENTRY, FLIP_PAGE, 3), PATH_HOST, "committed page");

    // The refill after the commit reads the new word
    waited = 0;
    while (refills_returned < 3 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (refills_returned < 3)
      fail("the miss on the committed entry started no refill");
    repeat (64) @(posedge clk_core);
    expect_path(line_of(COMMIT_ENTRY, FLIP_PAGE, 4), PATH_HOST, "committed page after the refill");
    expect_path(line_of(COMMIT_ENTRY, 1, 4), PATH_DEVICE, "other page of the committed entry after the refill");

    repeat (50) @(posedge clk_core);
    if (reads.size() != 0 || answers.size() != 0 || memory_reads.size() != 0)
      fail($sformatf("%0d reads, %0d host answers and %0d memory reads left at the end", reads.size(),
                     answers.size(), memory_reads.size()));
    finish_run();
  end

endmodule
