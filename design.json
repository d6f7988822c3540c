{
  "top": "sce_top",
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
    "rtl/sce_lane.sv",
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
    "rtl/sce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "swp_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "lane_clk_0", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "lane_clk_1", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "lane_clk_2", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "lane_clk_3", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "lane_clk_4", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "lane_clk_5", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "lane_clk_6", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "lane_clk_7", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "xbar_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "swp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n_0", "active": "low", "sync": false},
    {"port": "lane_rst_n_1", "active": "low", "sync": false},
    {"port": "lane_rst_n_2", "active": "low", "sync": false},
    {"port": "lane_rst_n_3", "active": "low", "sync": false},
    {"port": "lane_rst_n_4", "active": "low", "sync": false},
    {"port": "lane_rst_n_5", "active": "low", "sync": false},
    {"port": "lane_rst_n_6", "active": "low", "sync": false},
    {"port": "lane_rst_n_7", "active": "low", "sync": false},
    {"port": "xbar_rst_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sce_tb",
    "files": ["tb/sce_ref_pkg.sv", "tb/sce_tb.sv"],
    "inc": [],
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
  "macros": ["fakeregfile_128x64", "fakeram_256x128", "sce_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/sce_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
