{
  "top": "hdmr",
  "files": [
    "build/eco2/src/rtl/sync_bit.v",
    "build/eco2/src/rtl/reset_sync.v",
    "build/eco2/src/rtl/clock_mux.v",
    "build/eco2/src/rtl/clock_gate.v",
    "build/eco2/src/rtl/clkrst.v",
    "build/eco2/src/rtl/ram_tag.v",
    "build/eco2/src/rtl/ram_bias.v",
    "build/eco2/src/rtl/ram_landing.v",
    "build/eco2/src/rtl/ram_hostbuf.v",
    "build/eco2/src/rtl/link_in.v",
    "build/eco2/src/rtl/flip.v",
    "build/eco2/src/rtl/lookup_refill.v",
    "build/eco2/src/rtl/lookup.v",
    "build/eco2/src/rtl/dispatch_outbuf.v",
    "build/eco2/src/rtl/dispatch.v",
    "build/eco2/src/rtl/slots_queue.v",
    "build/eco2/src/rtl/slots.v",
    "build/eco2/src/rtl/snoop.v",
    "build/eco2/src/rtl/tracker.v",
    "build/eco2/src/rtl/memq_link.v",
    "build/eco2/src/rtl/memq.v",
    "build/eco2/src/rtl/ecc_lane.v",
    "build/eco2/src/rtl/ecc.v",
    "build/eco2/src/rtl/landing.v",
    "build/eco2/src/rtl/hostbuf.v",
    "build/eco2/src/rtl/merge.v",
    "build/eco2/src/rtl/regs.v",
    "build/eco2/src/rtl/hdmr.v"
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
      "build/eco2/src/tb/hdmr_tb.sv"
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
  "model": "build/eco2/src/tb/hdmr_ref.sv",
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
