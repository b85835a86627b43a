`timescale 1ns/1ps
`include "tb/hdmr_ref.sv"

module hdmr_install_tb;

  import hdmr_ref_pkg::*;

  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_BIAS_BASE = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;

  localparam bit [14:0] TABLE_BASE = 15'h0011;
  localparam real DRIVE_SKEW = 0.1;
  localparam int MEMORY_LATENCY = 20;        // clk_mem cycles
  localparam int HOST_DELAY = 10;            // core cycles
  localparam int INSTALL_WAIT = 64;          // core cycles from a refill return to the next read
  localparam int FILL_WAIT = 32;             // the same in case 3, shorter for its run time
  localparam int SETTLE_CYCLES = 300;        // core cycles from the prefetch return to the reads of both entries
  localparam int REFILL_TIMEOUT = 2000;      // core cycles
  localparam longint WATCHDOG_CYCLES = 1500000;
  localparam longint NOT_DUE = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam int PREFETCH_REPEATS = 16;
  localparam int MAX_OFFSET = 12;            // clk_mem cycles between the prefetch and the demand return
  localparam int OFFSET_REPEATS = 4;         // trials per offset, one for each way the victim pointer can hold

  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int FILLS = 3;                  // fills of every set by case 3, the later ones after a core reset

  localparam bit [13:0] TAG_TRIGGER = 14'h1000;
  localparam bit [13:0] TAG_DEMAND = 14'h2000;
  localparam bit [13:0] TAG_FILL = 14'h3000;

  // Lower-half pages start no prefetch, the upper-half page starts one
  localparam int PAGE_FIRST = 1;
  localparam int PAGE_AGAIN = 2;
  localparam int PAGE_CHECK = 3;
  localparam int PAGE_UPPER = 40;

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

  // ENTRIES AND LINES
  function automatic line_t line_of(bit [21:0] entry, int page, int offset);
    return {entry, page[5:0], offset[5:0]};
  endfunction

  function automatic line_t table_line(bit [21:0] entry);
    return {TABLE_BASE, table_offset(entry)};
  endfunction

  // Refill counts are keyed by slot kind and bias table line
  function automatic bit [34:0] refill_key(bit prefetch, line_t line);
    return {prefetch, line};
  endfunction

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
  int        reads_done = 0;
  int        host_reads = 0;
  int        device_reads = 0;
  int        host_reads_cached = 0;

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
  // Every word of the bias table is all ones. Returns leave oldest first after a fixed latency,
  // except a held demand refill, which waits for the next prefetch return.
  typedef struct {
    bit [6:0] slot;
    line_t    line;
    longint   due;
    bit       held;
  } memory_read_t;

  memory_read_t memory_reads[$];
  int           refill_returns[bit [34:0]];
  string        cached_entries[line_t];   // bias table line to the installed entries it holds
  bit           cached[bit [21:0]];
  int           demand_refills = 0;
  int           prefetch_refills = 0;
  int           second_refills = 0;

  // Held demand refill, armed and read by the sequence
  bit     hold_next_demand = 1'b0;
  int     hold_offset = 0;
  bit     held_seen = 1'b0;
  bit     held_returned = 1'b0;
  bit     release_held = 1'b0;
  longint prefetch_return_cycle = 0;
  longint held_return_cycle = 0;

  function automatic line_data_t memory_line(line_t line);
    if (line[33:19] == TABLE_BASE)
      return {8{64'hFFFF_FFFF_FFFF_FFFF}};
    return line_data(line, 0);
  endfunction

  function automatic int count_of(ref int counts[bit [34:0]], input bit [34:0] key);
    return counts.exists(key) ? counts[key] : 0;
  endfunction

  always @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      mem_req_ready <= 1'b0;
      mem_rsp_valid <= 1'b0;
      memory_reads.delete();
    end else begin
      int pick;

      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        memory_read_t read;
        bit [15:0]    tag;
        read.slot = mem_req_data[40:34];
        read.line = mem_req_data[33:0];
        read.due = mem_cycle + MEMORY_LATENCY;
        read.held = 1'b0;
        if (read.slot < 7'd126) begin
          if (read_of_line(read.line, tag))
            reads[tag].device = 1'b1;
          else
            fail($sformatf("memory read of line %h, which no read carries", read.line));
        end else begin
          bit prefetch;
          prefetch = read.slot == 7'd127;
          if (read.line[33:19] != TABLE_BASE)
            fail($sformatf("refill of line %h outside the bias table", read.line));
          if (prefetch)
            prefetch_refills++;
          else begin
            demand_refills++;
            if (cached_entries.exists(read.line)) begin
              second_refills++;
              fail($sformatf("second demand refill of bias table line %h, which holds the cached %s",
                             read.line, cached_entries[read.line]));
            end
            if (hold_next_demand) begin
              hold_next_demand = 1'b0;
              held_seen = 1'b1;
              read.held = 1'b1;
              read.due = NOT_DUE;
            end
          end
        end
        memory_reads.push_back(read);
      end

      if (release_held) begin
        release_held = 1'b0;
        foreach (memory_reads[i])
          if (memory_reads[i].held && memory_reads[i].due == NOT_DUE)
            memory_reads[i].due = mem_cycle;
      end

      // A released demand refill goes ahead of every other due return, so its offset is exact
      pick = -1;
      foreach (memory_reads[i])
        if (pick < 0 && memory_reads[i].held && memory_reads[i].due <= mem_cycle)
          pick = i;
      foreach (memory_reads[i])
        if (pick < 0 && memory_reads[i].due <= mem_cycle)
          pick = i;

      if (pick >= 0) begin
        memory_read_t read;
        read = memory_reads[pick];
        memory_reads.delete(pick);
        if (read.slot >= 7'd126)
          refill_returns[refill_key(read.slot == 7'd127, read.line)] =
              count_of(refill_returns, refill_key(read.slot == 7'd127, read.line)) + 1;
        if (read.slot == 7'd127)
          foreach (memory_reads[i])
            if (memory_reads[i].held && memory_reads[i].due == NOT_DUE) begin
              memory_reads[i].due = mem_cycle + hold_offset;
              prefetch_return_cycle = mem_cycle;
            end
        if (read.held) begin
          held_returned = 1'b1;
          held_return_cycle = mem_cycle;
        end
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

  task automatic apb_read(bit [11:0] address, output bit [31:0] value);
    int cycles;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 400);
    if (cycles >= 400) begin
      fail($sformatf("APB read of %h hangs", address));
      finish_run();
    end
    value = apb_prdata;
    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // READS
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
    reads_done++;
    if (path == PATH_HOST)
      host_reads++;
    if (path == PATH_DEVICE)
      device_reads++;
  endtask

  task automatic expect_path(line_t line, byte wanted, string what);
    byte path;
    read_path(line, path);
    if (path != wanted) begin
      if (path == PATH_HOST && cached.exists(line[33:12]))
        host_reads_cached++;
      fail($sformatf("%s: line %h took %s path, %s path required", what, line, path_name(path), path_name(wanted)));
    end
  endtask

  task automatic wait_refill_return(bit prefetch, bit [21:0] entry, int returns_before, string what);
    int    waited;
    string kind;
    kind = prefetch ? "prefetch" : "demand";
    waited = 0;
    while (count_of(refill_returns, refill_key(prefetch, table_line(entry))) == returns_before && waited < REFILL_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= REFILL_TIMEOUT)
      fail($sformatf("%s: no %s refill of entry %h returned", what, kind, entry));
  endtask

  function automatic void mark_cached(bit [21:0] entry, string name);
    line_t line;
    line = table_line(entry);
    cached[entry] = 1'b1;
    if (cached_entries.exists(line))
      cached_entries[line] = {cached_entries[line], " and ", $sformatf("%s (entry %h)", name, entry)};
    else
      cached_entries[line] = $sformatf("%s (entry %h)", name, entry);
  endfunction

  // SEQUENCE STEPS
  // A lower-half read misses, its demand refill installs the entry, and the next read hits
  task automatic demand_install(bit [21:0] entry, string name, int settle = INSTALL_WAIT);
    int returns_before;
    returns_before = count_of(refill_returns, refill_key(1'b0, table_line(entry)));
    expect_path(line_of(entry, PAGE_FIRST, 0), PATH_HOST, $sformatf("first read of %s", name));
    wait_refill_return(1'b0, entry, returns_before, name);
    repeat (settle) @(posedge clk_core);
    if (count_of(refill_returns, refill_key(1'b0, table_line(entry))) != returns_before)
      mark_cached(entry, name);
    expect_path(line_of(entry, PAGE_AGAIN, 0), PATH_DEVICE, $sformatf("read of %s after its refill", name));
  endtask

  // An upper-half hit on the trigger prefetches the next entry on slot 127
  task automatic prefetch_install(bit [21:0] trigger, string name, output bit returned);
    int returns_before;
    returns_before = count_of(refill_returns, refill_key(1'b1, table_line(trigger + 22'd1)));
    expect_path(line_of(trigger, PAGE_UPPER, 0), PATH_DEVICE, $sformatf("upper-half read of %s", name));
    wait_refill_return(1'b1, trigger + 22'd1, returns_before, $sformatf("upper-half read of %s", name));
    returned = count_of(refill_returns, refill_key(1'b1, table_line(trigger + 22'd1))) != returns_before;
  endtask

  task automatic check_both(bit [21:0] e2, bit [21:0] e1, string where);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    expect_path(line_of(e2, PAGE_CHECK, 0), PATH_DEVICE, $sformatf("%s: read of e2", where));
    expect_path(line_of(e1, PAGE_CHECK, 0), PATH_DEVICE, $sformatf("%s: read of e1", where));
  endtask

  // A lost entry sends a second refill, which keeps slot 126 busy. The next trial waits for it,
  // because a miss while the demand slot is busy starts no refill.
  task automatic wait_refills_done();
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      foreach (memory_reads[i])
        if (memory_reads[i].slot >= 7'd126)
          busy = 1'b1;
      if (busy) begin
        @(posedge clk_core);
        waited++;
      end
    end while (busy && waited < REFILL_TIMEOUT);
    repeat (INSTALL_WAIT) @(posedge clk_core);
  endtask

  // SETS
  // Each trial takes fresh sets. e2 = e0 + 1 lands in the set after e0's, and e1 shares that set
  // unless +separate_sets gives it one of its own.
  bit separate_sets = 1'b0;
  int next_set = 0;

  task automatic choose_entries(int trial, output bit [21:0] e0, output bit [21:0] e1);
    e0 = {TAG_TRIGGER + 14'(trial), 8'(next_set)};
    if (separate_sets) begin
      e1 = {TAG_DEMAND + 14'(trial), 8'(next_set + 2)};
      next_set += 3;
    end else begin
      e1 = {TAG_DEMAND + 14'(trial), 8'(next_set + 1)};
      next_set += 2;
    end
  endtask

  // CASE 1, PREFETCH INSTALL
  int case1_lost = 0;
  string case1_list = "";

  task automatic prefetch_trial(int trial);
    bit [21:0] e0, e1;
    bit        prefetched;
    int        errors_before;
    string     where;
    choose_entries(trial, e0, e1);
    where = $sformatf("case 1 repetition %0d", trial);
    errors_before = errors;

    demand_install(e0, $sformatf("e0 of %s", where));
    demand_install(e1, $sformatf("e1 of %s", where));
    prefetch_install(e0, $sformatf("e0 of %s", where), prefetched);
    if (prefetched)
      mark_cached(e0 + 22'd1, $sformatf("e2 of %s", where));
    check_both(e0 + 22'd1, e1, where);
    wait_refills_done();

    if (errors != errors_before) begin
      case1_lost++;
      case1_list = {case1_list, $sformatf(" %0d", trial)};
    end
  endtask

  // CASE 2, DEMAND REFILL OVERTAKEN BY A PREFETCH
  int case2_lost[MAX_OFFSET + 1];
  int case2_trials = 0;
  int case2_failed = 0;
  int offset_low = 0;
  int offset_high = 0;

  task automatic overtake_trial(int trial, int offset);
    bit [21:0] e0, e1;
    bit        prefetched;
    int        errors_before;
    int        waited;
    int        measured;
    string     where;
    choose_entries(trial, e0, e1);
    where = $sformatf("case 2 trial %0d, offset %0d", trial, offset);
    errors_before = errors;

    demand_install(e0, $sformatf("e0 of %s", where));

    // Miss on e1 with its demand refill held in memory
    held_seen = 1'b0;
    held_returned = 1'b0;
    hold_offset = offset;
    hold_next_demand = 1'b1;
    expect_path(line_of(e1, PAGE_FIRST, 0), PATH_HOST, $sformatf("first read of e1 of %s", where));
    waited = 0;
    while (!held_seen && waited < REFILL_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (!held_seen) begin
      hold_next_demand = 1'b0;
      fail($sformatf("%s: the miss on e1 started no demand refill", where));
    end

    // Prefetch of e2 returns first and releases the held refill
    prefetch_install(e0, $sformatf("e0 of %s", where), prefetched);
    waited = 0;
    while (held_seen && !held_returned && waited < REFILL_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (held_seen && !held_returned) begin
      release_held = 1'b1;
      fail($sformatf("%s: the held demand refill of e1 was never released", where));
      while (!held_returned)
        @(posedge clk_core);
    end else begin
      measured = int'(held_return_cycle - prefetch_return_cycle);
      offset_low = case2_trials == 0 ? measured : (measured < offset_low ? measured : offset_low);
      offset_high = measured > offset_high ? measured : offset_high;
      if (measured != offset)
        fail($sformatf("%s: the demand refill returned %0d clk_mem cycles after the prefetch", where, measured));
    end
    repeat (INSTALL_WAIT) @(posedge clk_core);
    if (prefetched)
      mark_cached(e0 + 22'd1, $sformatf("e2 of %s", where));
    if (held_returned)
      mark_cached(e1, $sformatf("e1 of %s", where));
    check_both(e0 + 22'd1, e1, where);
    wait_refills_done();

    case2_trials++;
    if (errors != errors_before) begin
      case2_failed++;
      case2_lost[offset]++;
    end
  endtask

  // CASE 3, EVERY SET FILLED BY DEMAND MISSES
  int    case3_checked = 0;
  int    case3_lost = 0;
  string case3_list = "";
  int    fill_tags = 0;

  // Every entry the bench installed must still hit, and none may send a second refill
  task automatic check_cached(int fill);
    bit [21:0] entries[$];
    bit        lost[int];
    int        errors_before;
    foreach (cached[entry])
      entries.push_back(entry);
    foreach (entries[k]) begin
      errors_before = errors;
      expect_path(line_of(entries[k], PAGE_CHECK, 0), PATH_DEVICE,
                  $sformatf("case 3 fill %0d: read of entry %h", fill, entries[k]));
      if (errors != errors_before)
        lost[entries[k][7:0]] = 1'b1;
    end
    wait_refills_done();
    case3_checked += entries.size();
    case3_lost += lost.size();
    foreach (lost[set])
      case3_list = {case3_list, case3_list == "" ? "" : ", ", $sformatf("fill %0d set %0d", fill, set)};
  endtask

  // A record bit that shows an invalid way as valid lets the last install into a set evict an
  // entry, unless the victim is that invalid way. Each round visits every set once and each fill
  // starts one set earlier, so a victim pointer that steps on every install is at another way for
  // each set in each fill, and the set written first, which no earlier write can mislead, changes.
  task automatic fill_sets(int fill, int first_set);
    int count[SETS];
    int set;
    foreach (cached[entry])
      count[entry[7:0]]++;

    for (int round = 0; round < WAYS; round++)
      for (int step = 0; step < SETS; step++) begin
        set = (first_set + step) % SETS;
        if (count[set] <= round) begin
          demand_install({TAG_FILL + 14'(fill_tags), 8'(set)},
                         $sformatf("case 3 fill %0d, set %0d, entry %0d", fill, set, count[set]), FILL_WAIT);
          fill_tags++;
          count[set]++;
        end
      end

    check_cached(fill);
  endtask

  // The reset clears the core copies of BIAS_BASE and DEV_EN. They are written again only once
  // STATUS shows CORE_UP, because a command before it is refused.
  task automatic reset_core();
    bit [31:0] status;
    int        waited;
    @(posedge clk_core);
    #(DRIVE_SKEW) rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #(DRIVE_SKEW) rst_core_n = 1'b1;
    cached.delete();
    cached_entries.delete();

    waited = 0;
    do begin
      repeat (4) @(posedge pclk);
      apb_read(ADDR_STATUS, status);
      waited++;
    end while (status[0] !== 1'b1 && waited < 100);
    if (status[0] !== 1'b1) begin
      fail("CORE_UP never rose after the core reset");
      finish_run();
    end
    apb_write(ADDR_BIAS_BASE, {17'h0, TABLE_BASE});
    apb_write(ADDR_CTRL, 32'h1);
    waited = 0;
    while (lnk_req_ready !== 1'b1 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (lnk_req_ready !== 1'b1) begin
      fail("lnk_req_ready never rose after the core reset");
      finish_run();
    end
  endtask

  // MAIN
  initial begin
    int    waited;
    int    trial;
    string offsets;
    string placement;

    separate_sets = $test$plusargs("separate_sets");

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

    trial = 0;
    for (int repeat_index = 0; repeat_index < PREFETCH_REPEATS; repeat_index++)
      prefetch_trial(trial++);
    for (int offset = 1; offset <= MAX_OFFSET; offset++)
      for (int repeat_index = 0; repeat_index < OFFSET_REPEATS; repeat_index++)
        overtake_trial(trial++, offset);
    for (int fill = 1; fill <= FILLS; fill++) begin
      if (fill > 1)
        reset_core();
      fill_sets(fill, (SETS + 1 - fill) % SETS);
    end

    repeat (50) @(posedge clk_core);
    if (reads.size() != 0 || answers.size() != 0 || memory_reads.size() != 0)
      fail($sformatf("%0d reads, %0d host answers and %0d memory reads left at the end", reads.size(),
                     answers.size(), memory_reads.size()));

    // Summary
    offsets = "";
    for (int offset = 1; offset <= MAX_OFFSET; offset++)
      offsets = {offsets, $sformatf(" %0d", case2_lost[offset])};
    placement = separate_sets ? "in a set of its own" : "in the set of e2 = e0 + 1";
    $display("e1 %s", placement);
    $display("case 1: %0d repetitions, %0d with an entry lost%s", PREFETCH_REPEATS, case1_lost,
             case1_lost != 0 ? {" (repetitions", case1_list, ")"} : "");
    $display("case 2: %0d trials, demand refill returned %0d to %0d clk_mem cycles after the prefetch, %0d with an entry lost (per offset:%s)",
             case2_trials, offset_low, offset_high, case2_failed, offsets);
    $display("case 3: %0d sets filled to four entries %0d times, %0d entries checked, %0d sets with an entry lost%s",
             SETS, FILLS, case3_checked, case3_lost, case3_lost != 0 ? {" (", case3_list, ")"} : "");
    $display("refills: %0d demand, %0d prefetch, %0d second demand refills of cached entries",
             demand_refills, prefetch_refills, second_refills);
    $display("reads: %0d, %0d on the device path, %0d on the host path (%0d of them of cached entries)",
             reads_done, device_reads, host_reads, host_reads_cached);
    finish_run();
  end

endmodule
