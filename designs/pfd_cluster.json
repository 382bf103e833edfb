{
  "top": "pfd_cluster",
  "files": [
    "rtl/pfd_pkg.sv",
    "rtl/pfd_clock_gate.sv",
    "rtl/pfd_sync.sv",
    "rtl/pfd_sram_64x256.sv",
    "rtl/pfd_sram_256x128.sv",
    "rtl/pfd_sram_256x64.sv",
    "rtl/pfd_lane*.sv",
    "rtl/pfd_extractor*.sv",
    "rtl/pfd_cluster*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "axi_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pfd_cluster_tb",
    "files": ["tb/pfd_cluster_tb*.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64", "pfd_lane", "pfd_extractor"],
  "platform": "asap7",
  "flow": {"config": "flow/pfd_cluster/config.mk", "sdc": ["constraints/pfd_cluster_func.sdc"]},
  "goal": {"figure": "bench_lane_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
