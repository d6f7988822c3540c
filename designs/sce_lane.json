{
  "top": "sce_lane",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_clock_mux.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_crc32.sv",
    "rtl/lane_chain.sv",
    "rtl/lane_regs.sv",
    "rtl/lane_watchpoint.sv",
    "rtl/sce_cfg_target.sv",
    "rtl/sce_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "swp_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "lane_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "swp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sce_tb",
    "files": [
      "rtl/sram_1r1w_128x64.sv",
      "rtl/cmp_bucket_table.sv",
      "rtl/sram_1rw_256x128.sv",
      "rtl/cmp_capture.sv",
      "rtl/cmp_hash.sv",
      "rtl/cmp_history.sv",
      "rtl/cmp_match.sv",
      "rtl/cmp_packer.sv",
      "rtl/cmp_token.sv",
      "rtl/sce_cfg_source.sv",
      "rtl/sce_apb.sv",
      "rtl/sce_collector_column.sv",
      "rtl/sce_collector.sv",
      "rtl/sce_compressor.sv",
      "rtl/sce_sweep_regs.sv",
      "rtl/sce_sweeper.sv",
      "rtl/sce_xbar_pipe.sv",
      "rtl/sce_top.sv",
      "tb/sce_ref_pkg.sv",
      "tb/sce_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=matches",
      "+test=watchpoints",
      "+test=apb",
      "+test=backpressure",
      "+test=lanes",
      "+test=lane_reset",
      "+test=swp_reset",
      "+test=other_resets",
      "+test=sweep_races",
      "+test=watch_races",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sce_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lane/settings.tcl", "sdc": ["constraints/sce_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
