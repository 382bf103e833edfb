{
  "top": "pfd_extractor",
  "files": [
    "rtl/pfd_pkg.sv",
    "rtl/pfd_clock_gate.sv",
    "rtl/pfd_sram_64x256.sv",
    "rtl/pfd_extractor*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pfd_cluster_tb",
    "files": [
      "rtl/pfd_sync.sv",
      "rtl/pfd_sram_256x128.sv",
      "rtl/pfd_sram_256x64.sv",
      "rtl/pfd_lane*.sv",
      "rtl/pfd_cluster*.sv",
      "tb/pfd_cluster_tb*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_extractor",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=short",
      "+test=same_flow",
      "+test=split_headers",
      "+test=cut_windows",
      "+test=deep",
      "+test=contention",
      "+test=span",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfd_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfd_extractor/config.mk",
    "sdc": [
      "constraints/pfd_extractor_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
