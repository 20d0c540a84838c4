{
  "top": "rto_slice",
  "files": [
    "build/eco/src/rtl/rto_pkg.sv",
    "build/eco/src/rtl/rto_clock_gate.sv",
    "build/eco/src/rtl/rto_sram_128x64.sv",
    "build/eco/src/rtl/rto_sram_64x64.sv",
    "build/eco/src/rtl/rto_sram_collar.sv",
    "build/eco/src/rtl/rto_mbist_seq.sv",
    "build/eco/src/rtl/rto_slice_inq.sv",
    "build/eco/src/rtl/rto_ring.sv",
    "build/eco/src/rtl/rto_head_scanner.sv",
    "build/eco/src/rtl/rto_histogram.sv",
    "build/eco/src/rtl/rto_quantile.sv",
    "build/eco/src/rtl/rto_slice_outq.sv",
    "build/eco/src/rtl/rto_slice.sv"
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
      "build/eco/src/rtl/rto_sync.sv",
      "build/eco/src/rtl/rto_reset_sync.sv",
      "build/eco/src/rtl/rto_time_base.sv",
      "build/eco/src/rtl/rto_distributor.sv",
      "build/eco/src/rtl/rto_merge.sv",
      "build/eco/src/rtl/rto_apb_slave.sv",
      "build/eco/src/rtl/rto_reg_file.sv",
      "build/eco/src/rtl/rto_regs.sv",
      "build/eco/src/rtl/rto_mbist_ctrl.sv",
      "build/eco/src/rtl/rto_engine.sv",
      "build/eco/src/model/rto_model_pkg.sv",
      "build/eco/src/tb/rto_engine_tb.sv"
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
      "+test=bist_faults",
      "+test=rtx_telemetry",
      "+test=ack_burst",
      "+test=walk_and_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rto_model_pkg.sv",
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
