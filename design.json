{
  "top": "hdmr",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/clkrst.v",
    "rtl/ram_tag.v",
    "rtl/ram_bias.v",
    "rtl/ram_landing.v",
    "rtl/ram_hostbuf.v",
    "rtl/link_in.v",
    "rtl/flip.v",
    "rtl/lookup_refill.v",
    "rtl/lookup.v",
    "rtl/dispatch_outbuf.v",
    "rtl/dispatch.v",
    "rtl/slots_queue.v",
    "rtl/slots.v",
    "rtl/snoop.v",
    "rtl/tracker.v",
    "rtl/memq_link.v",
    "rtl/memq.v",
    "rtl/ecc_lane.v",
    "rtl/ecc.v",
    "rtl/landing.v",
    "rtl/hostbuf.v",
    "rtl/merge.v",
    "rtl/regs.v",
    "rtl/hdmr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mem",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdmr_tb",
    "files": [
      "build/hdmr/src/tb/hdmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=hostmix",
      "+test=flips +accept",
      "+test=apb",
      "+test=backpressure",
      "+test=memburst",
      "+test=rst_core",
      "+test=rst_mem",
      "+test=rst_apb",
      "+test=ecc",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/hdmr/src/tb/hdmr_ref.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_device_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
