{
  "top": "fcp",
  "files": [
    "rtl/fcp_sync.sv",
    "rtl/fcp_reset_sync.sv",
    "rtl/fcp_clock_gate.sv",
    "rtl/fcp_cdc_fifo.sv",
    "rtl/fcp_ring.sv",
    "rtl/fcp_regs.sv",
    "rtl/fcp_control.sv",
    "rtl/fcp_sram_map.sv",
    "rtl/fcp_sram_bin.sv",
    "rtl/fcp_frame.sv",
    "rtl/fcp_map.sv",
    "rtl/fcp_gain.sv",
    "rtl/fcp_interp.sv",
    "rtl/fcp_centroid.sv",
    "rtl/fcp_crop.sv",
    "rtl/fcp_bin.sv",
    "rtl/fcp_sqrt.sv",
    "rtl/fcp_out.sv",
    "rtl/fcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcp_tb",
    "files": [
      "model/fcp_model_pkg.sv",
      "tb/fcp_bench_pkg.sv",
      "tb/fcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arithmetic",
      "+test=crop",
      "+test=centroid",
      "+test=ring",
      "+test=framing",
      "+test=reset_compute",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_release",
      "+test=status"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcp_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fcp_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 8224
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
