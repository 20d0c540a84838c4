{
  "top": "rto_slice",
  "files": [
    "rtl/rto_pkg.sv",
    "rtl/rto_clock_gate.sv",
    "rtl/rto_sram_128x64.sv",
    "rtl/rto_sram_64x64.sv",
    "rtl/rto_sram_collar.sv",
    "rtl/rto_mbist_seq.sv",
    "rtl/rto_slice_inq.sv",
    "rtl/rto_ring.sv",
    "rtl/rto_head_scanner.sv",
    "rtl/rto_histogram.sv",
    "rtl/rto_quantile.sv",
    "rtl/rto_slice_outq.sv",
    "rtl/rto_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rto_engine_tb",
    "files": [
      "rtl/rto_sync.sv",
      "rtl/rto_reset_sync.sv",
      "rtl/rto_time_base.sv",
      "rtl/rto_distributor.sv",
      "rtl/rto_merge.sv",
      "rtl/rto_apb_slave.sv",
      "rtl/rto_reg_file.sv",
      "rtl/rto_regs.sv",
      "rtl/rto_mbist_ctrl.sv",
      "rtl/rto_engine.sv",
      "model/rto_model_pkg.sv",
      "tb/rto_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=limits",
      "+test=resets",
      "+test=resets +seed=7 +verilator+rand+reset+2",
      "+test=hazards",
      "+test=learning",
      "+test=bist_faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rto_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rto_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
