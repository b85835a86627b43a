// Read response path for host-managed device memory of one CXL port.
module hdmr #(
    parameter SNOOP_ENTRIES = 16
) (
    input          clk_core,
    input          clk_mem,
    input          pclk,
    input          scan_clk,
    input          rst_core_n,
    input          rst_mem_n,
    input          presetn,
    input          test_mode,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out,

    input          lnk_req_valid,
    output         lnk_req_ready,
    input  [127:0] lnk_req_data,
    output         lnk_hreq_valid,
    input          lnk_hreq_ready,
    output [63:0]  lnk_hreq_data,
    output         lnk_rsp_valid,
    input          lnk_rsp_ready,
    output [511:0] lnk_rsp_data,
    output [15:0]  lnk_rsp_tag,
    output [1:0]   lnk_rsp_status,
    input          lnk_hrsp_valid,
    output         lnk_hrsp_ready,
    input  [5:0]   lnk_hrsp_tag,
    input          lnk_hrsp_has_data,
    input  [511:0] lnk_hrsp_data,

    output         mem_req_valid,
    input          mem_req_ready,
    output [63:0]  mem_req_data,
    input          mem_rsp_valid,
    input  [6:0]   mem_rsp_tag,
    input  [575:0] mem_rsp_data,

    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr
);

    // CLOCKS AND RESETS
    wire core_clk;
    wire mem_clk;
    wire apb_clk;
    wire gclk_lookup;
    wire gclk_track;
    wire gclk_hostbuf;
    wire gclk_landing;
    wire gclk_merge;
    wire rst_core;
    wire rst_mem;
    wire rst_apb;

    wire lookup_active;
    wire track_active;
    wire hostbuf_active;
    wire landing_active;
    wire merge_active;

    clkrst u_clkrst (
        .clk_core       (clk_core),
        .clk_mem        (clk_mem),
        .pclk           (pclk),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .rst_core_n     (rst_core_n),
        .rst_mem_n      (rst_mem_n),
        .presetn        (presetn),
        .lookup_active  (lookup_active),
        .track_active   (track_active),
        .hostbuf_active (hostbuf_active),
        .landing_active (landing_active),
        .merge_active   (merge_active),
        .core_clk       (core_clk),
        .mem_clk        (mem_clk),
        .apb_clk        (apb_clk),
        .gclk_lookup    (gclk_lookup),
        .gclk_track     (gclk_track),
        .gclk_hostbuf   (gclk_hostbuf),
        .gclk_landing   (gclk_landing),
        .gclk_merge     (gclk_merge),
        .rst_core       (rst_core),
        .rst_mem        (rst_mem),
        .rst_apb        (rst_apb)
    );

    // Chains are stitched in layout.
    assign scan_out = 16'd0;

    // LINK INPUT
    wire         link_up;
    wire         sweep_done;
    wire [3:0]   skid_free;
    wire         bubble_req;
    wire         req_valid;
    wire [15:0]  req_tag;
    wire [33:0]  req_line;
    wire         ans_valid;
    wire [5:0]   ans_tag;
    wire         ans_has_data;
    wire [511:0] ans_data;

    link_in u_link_in (
        .clk               (core_clk),
        .rst               (rst_core),
        .lnk_req_valid     (lnk_req_valid),
        .lnk_req_ready     (lnk_req_ready),
        .lnk_req_data      (lnk_req_data),
        .lnk_hrsp_valid    (lnk_hrsp_valid),
        .lnk_hrsp_ready    (lnk_hrsp_ready),
        .lnk_hrsp_tag      (lnk_hrsp_tag),
        .lnk_hrsp_has_data (lnk_hrsp_has_data),
        .lnk_hrsp_data     (lnk_hrsp_data),
        .admit_open        (link_up & sweep_done),
        .skid_free         (skid_free),
        .bubble_req        (bubble_req),
        .req_valid         (req_valid),
        .req_tag           (req_tag),
        .req_line          (req_line),
        .ans_valid         (ans_valid),
        .ans_tag           (ans_tag),
        .ans_has_data      (ans_has_data),
        .ans_data          (ans_data)
    );

    // BIAS LOOKUP
    wire         dec_valid;
    wire         dec_host;
    wire [15:0]  dec_tag;
    wire [33:0]  dec_line;
    wire         refill_req_valid;
    wire         refill_req_kind;
    wire [33:0]  refill_req_line;
    wire [2:0]   refill_req_lane;
    wire         refill_req_ready;
    wire         refill_rsp_valid;
    wire         refill_rsp_kind;
    wire [63:0]  refill_rsp_word;
    wire         refill_rsp_poison;
    wire         cmd_valid;
    wire [1:0]   cmd_op;
    wire [29:0]  cmd_data;
    wire         cmd_done;
    wire         cmd_err;
    wire [4:0]   flip_free;
    wire         dev_enable;

    lookup #(
        .SNOOP_ENTRIES (SNOOP_ENTRIES)
    ) u_lookup (
        .clk               (gclk_lookup),
        .rst               (rst_core),
        .scan_en           (scan_en),
        .req_valid         (req_valid),
        .req_tag           (req_tag),
        .req_line          (req_line),
        .bubble_req        (bubble_req),
        .sweep_done        (sweep_done),
        .dec_valid         (dec_valid),
        .dec_host          (dec_host),
        .dec_tag           (dec_tag),
        .dec_line          (dec_line),
        .refill_req_valid  (refill_req_valid),
        .refill_req_kind   (refill_req_kind),
        .refill_req_line   (refill_req_line),
        .refill_req_lane   (refill_req_lane),
        .refill_req_ready  (refill_req_ready),
        .refill_rsp_valid  (refill_rsp_valid),
        .refill_rsp_kind   (refill_rsp_kind),
        .refill_rsp_word   (refill_rsp_word),
        .refill_rsp_poison (refill_rsp_poison),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_data          (cmd_data),
        .cmd_done          (cmd_done),
        .cmd_err           (cmd_err),
        .flip_free         (flip_free),
        .dev_enable        (dev_enable),
        .active            (lookup_active)
    );

    // DISPATCH, SLOTS AND SNOOP
    wire         mreq_valid;
    wire [33:0]  mreq_line;
    wire [6:0]   mreq_slot;
    wire         mreq_ready;
    wire         mcpl_valid;
    wire [6:0]   mcpl_slot;
    wire [1:0]   mcpl_status;
    wire         mem_down;
    wire         ld_rd_valid;
    wire [6:0]   ld_rd_slot;
    wire         hb_rd_valid;
    wire [5:0]   hb_rd_idx;
    wire         iss_valid;
    wire         iss_host;
    wire [15:0]  iss_tag;
    wire [1:0]   iss_status;
    wire         iss_refill;
    wire         iss_refill_kind;
    wire [2:0]   iss_lane;
    wire         rsp_credit;

    tracker #(
        .SNOOP_ENTRIES (SNOOP_ENTRIES)
    ) u_tracker (
        .clk              (gclk_track),
        .rst              (rst_core),
        .dec_valid        (dec_valid),
        .dec_host         (dec_host),
        .dec_tag          (dec_tag),
        .dec_line         (dec_line),
        .skid_free        (skid_free),
        .refill_req_valid (refill_req_valid),
        .refill_req_kind  (refill_req_kind),
        .refill_req_line  (refill_req_line),
        .refill_req_lane  (refill_req_lane),
        .refill_req_ready (refill_req_ready),
        .mreq_valid       (mreq_valid),
        .mreq_line        (mreq_line),
        .mreq_slot        (mreq_slot),
        .mreq_ready       (mreq_ready),
        .mcpl_valid       (mcpl_valid),
        .mcpl_slot        (mcpl_slot),
        .mcpl_status      (mcpl_status),
        .mem_down         (mem_down),
        .lnk_hreq_valid   (lnk_hreq_valid),
        .lnk_hreq_data    (lnk_hreq_data),
        .lnk_hreq_ready   (lnk_hreq_ready),
        .ans_valid        (ans_valid),
        .ans_tag          (ans_tag),
        .ans_has_data     (ans_has_data),
        .ld_rd_valid      (ld_rd_valid),
        .ld_rd_slot       (ld_rd_slot),
        .hb_rd_valid      (hb_rd_valid),
        .hb_rd_idx        (hb_rd_idx),
        .iss_valid        (iss_valid),
        .iss_host         (iss_host),
        .iss_tag          (iss_tag),
        .iss_status       (iss_status),
        .iss_refill       (iss_refill),
        .iss_refill_kind  (iss_refill_kind),
        .iss_lane         (iss_lane),
        .rsp_credit       (rsp_credit),
        .active           (track_active)
    );

    // MEMORY QUEUES
    wire         mem_drop;
    wire         cpl_push;
    wire [6:0]   cpl_slot;
    wire [1:0]   cpl_status;
    wire         rsp_seen;
    wire         mem_up_status;

    memq u_memq (
        .clk_core      (core_clk),
        .clk_store     (gclk_track),
        .rst_core      (rst_core),
        .clk_mem       (mem_clk),
        .rst_mem       (rst_mem),
        .mreq_valid    (mreq_valid),
        .mreq_line     (mreq_line),
        .mreq_slot     (mreq_slot),
        .mreq_ready    (mreq_ready),
        .mcpl_valid    (mcpl_valid),
        .mcpl_slot     (mcpl_slot),
        .mcpl_status   (mcpl_status),
        .mem_down      (mem_down),
        .link_up       (link_up),
        .mem_req_valid (mem_req_valid),
        .mem_req_data  (mem_req_data),
        .mem_req_ready (mem_req_ready),
        .mem_drop      (mem_drop),
        .cpl_push      (cpl_push),
        .cpl_slot      (cpl_slot),
        .cpl_status    (cpl_status),
        .rsp_seen      (rsp_seen),
        .mem_up_status (mem_up_status)
    );

    // MEMORY DATA CORRECTION
    wire         ld_wr_valid;
    wire [6:0]   ld_wr_slot;
    wire [511:0] ld_wr_data;

    ecc u_ecc (
        .clk           (mem_clk),
        .rst           (rst_mem),
        .mem_rsp_valid (mem_rsp_valid),
        .mem_rsp_tag   (mem_rsp_tag),
        .mem_rsp_data  (mem_rsp_data),
        .drop          (mem_drop),
        .ld_wr_valid   (ld_wr_valid),
        .ld_wr_slot    (ld_wr_slot),
        .ld_wr_data    (ld_wr_data),
        .cpl_push      (cpl_push),
        .cpl_slot      (cpl_slot),
        .cpl_status    (cpl_status),
        .rsp_seen      (rsp_seen)
    );

    // LANDING BUFFERS
    wire [511:0] lane_q;

    landing u_landing (
        .wclk        (mem_clk),
        .wrst        (rst_mem),
        .ld_wr_valid (ld_wr_valid),
        .ld_wr_slot  (ld_wr_slot),
        .ld_wr_data  (ld_wr_data),
        .rclk        (gclk_landing),
        .rrst        (rst_core),
        .ld_rd_valid (ld_rd_valid),
        .ld_rd_slot  (ld_rd_slot),
        .lane_q      (lane_q),
        .active      (landing_active)
    );

    // HOST BUFFERS
    wire [511:0] hb_q;

    hostbuf u_hostbuf (
        .clk          (gclk_hostbuf),
        .rst          (rst_core),
        .ans_valid    (ans_valid),
        .ans_tag      (ans_tag),
        .ans_has_data (ans_has_data),
        .ans_data     (ans_data),
        .hb_rd_valid  (hb_rd_valid),
        .hb_rd_idx    (hb_rd_idx),
        .hb_q         (hb_q),
        .active       (hostbuf_active)
    );

    // MERGE AND RESPONSE QUEUE
    merge u_merge (
        .clk               (gclk_merge),
        .rst               (rst_core),
        .iss_valid         (iss_valid),
        .iss_host          (iss_host),
        .iss_tag           (iss_tag),
        .iss_status        (iss_status),
        .iss_refill        (iss_refill),
        .iss_refill_kind   (iss_refill_kind),
        .iss_lane          (iss_lane),
        .lane_q            (lane_q),
        .hb_q              (hb_q),
        .lnk_rsp_valid     (lnk_rsp_valid),
        .lnk_rsp_ready     (lnk_rsp_ready),
        .lnk_rsp_data      (lnk_rsp_data),
        .lnk_rsp_tag       (lnk_rsp_tag),
        .lnk_rsp_status    (lnk_rsp_status),
        .rsp_credit        (rsp_credit),
        .refill_rsp_valid  (refill_rsp_valid),
        .refill_rsp_kind   (refill_rsp_kind),
        .refill_rsp_word   (refill_rsp_word),
        .refill_rsp_poison (refill_rsp_poison),
        .active            (merge_active)
    );

    // REGISTERS
    regs u_regs (
        .pclk        (apb_clk),
        .prst        (rst_apb),
        .clk_core    (core_clk),
        .rst_core    (rst_core),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .cmd_valid   (cmd_valid),
        .cmd_op      (cmd_op),
        .cmd_data    (cmd_data),
        .cmd_done    (cmd_done),
        .cmd_err     (cmd_err),
        .flip_free   (flip_free),
        .dev_enable  (dev_enable),
        .core_up     (sweep_done),
        .mem_up      (mem_up_status)
    );

endmodule
