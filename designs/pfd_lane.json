{
  "top": "pfd_lane",
  "files": [
    "rtl/pfd_pkg.sv",
    "rtl/pfd_clock_gate.sv",
    "rtl/pfd_sram_256x128.sv",
    "rtl/pfd_sram_256x64.sv",
    "rtl/pfd_lane*.sv"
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
      "rtl/pfd_sram_64x256.sv",
      "rtl/pfd_extractor*.sv",
      "rtl/pfd_cluster*.sv",
      "tb/pfd_cluster_tb*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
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
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfd_lane/config.mk",
    "sdc": [
      "constraints/pfd_lane_func.sdc"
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
