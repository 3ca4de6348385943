{
  "top": "mgc",
  "files": [
    "rtl/mgc_pkg.sv",
    "rtl/mgc_clock_gate.sv",
    "rtl/mgc_sync.sv",
    "rtl/mgc_reset_sync.sv",
    "rtl/mgc_sram_256x128.sv",
    "rtl/mgc_sram_64x256.sv",
    "rtl/mgc_regfile_128x64.sv",
    "rtl/mgc_req_ingress.sv",
    "rtl/mgc_splitter.sv",
    "rtl/mgc_rsp_ingress.sv",
    "rtl/mgc_tracker.sv",
    "rtl/mgc_gather_xbar.sv",
    "rtl/mgc_write_queue.sv",
    "rtl/mgc_packer.sv",
    "rtl/mgc_release.sv",
    "rtl/mgc_apb_regs.sv",
    "rtl/mgc_tap.sv",
    "rtl/mgc_mbist.sv",
    "rtl/mgc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mgc_tb",
    "files": [
      "model/mgc_ref_pkg.sv",
      "tb/mgc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=short",
      "+test=bankq",
      "+test=drain",
      "+test=small",
      "+test=errors",
      "+test=resets",
      "+test=apb",
      "+test=bist",
      "+test=bist +mem_fault_hdr +mem_fault_rf +mem_fault_bank",
      "+test=model"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mgc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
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
    "figure": "bench_resp_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
