module sce_lane
  import sce_pkg::*;
(
  input  logic                   lane_clk,
  input  logic                   lane_rst_n,
  input  logic [TAP_BITS-1:0]    tap,
  input  logic                   strobe,
  output logic [WATCHPOINTS-1:0] wp_hit,

  input  logic                   swp_clk,
  input  logic                   swp_rst_n,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic                   rb_load,
  input  logic                   rb_start,
  output logic                   rb_ready,
  output logic                   rb_valid,
  output logic                   rb_last,
  output logic [WORD_BITS-1:0]   rb_data,

  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [7:0]             cfg_rdata
);

  // clocks and resets
  logic clk;
  logic rst_n;
  logic swp_rst_n_sync;

  sce_clock_mux u_clock_mux (
    .func_clk (lane_clk),
    .test_clk (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (clk)
  );

  sce_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (lane_rst_n),
    .rst_n_out(rst_n)
  );

  sce_reset_sync u_swp_reset_sync (
    .clk      (swp_clk),
    .rst_n_in (swp_rst_n),
    .rst_n_out(swp_rst_n_sync)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // capture
  logic [TAP_BITS-1:0] shadow;
  logic [31:0]         shadow_tag;
  logic                full;
  logic                flush_req;
  logic                taken;
  logic                flush_ack;
  logic [2:0]          lane_status;
  logic [31:0]         capture_count;
  logic [31:0]         overrun_count;

  lane_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tap          (tap),
    .strobe       (strobe),
    .taken        (taken),
    .flush_ack    (flush_ack),
    .shadow       (shadow),
    .shadow_tag   (shadow_tag),
    .full         (full),
    .flush_req    (flush_req),
    .lane_status  (lane_status),
    .capture_count(capture_count),
    .overrun_count(overrun_count)
  );

  // readback
  lane_chain u_chain (
    .clk       (swp_clk),
    .rst_n     (swp_rst_n_sync),
    .scan_en   (scan_en),
    .shadow    (shadow),
    .shadow_tag(shadow_tag),
    .full      (full),
    .flush_req (flush_req),
    .rb_load   (rb_load),
    .rb_start  (rb_start),
    .taken     (taken),
    .flush_ack (flush_ack),
    .rb_ready  (rb_ready),
    .rb_valid  (rb_valid),
    .rb_last   (rb_last),
    .rb_data   (rb_data)
  );

  // configuration
  logic                                 reg_write;
  logic                                 reg_read;
  logic [5:0]                           reg_index;
  logic [31:0]                          reg_wdata;
  logic [31:0]                          reg_rdata;
  logic [WATCHPOINTS-1:0]               wp_enable;
  logic [WATCHPOINTS-1:0][4:0]          wp_select;
  logic [WATCHPOINTS-1:0][WORD_BITS-1:0] wp_value;
  logic [WATCHPOINTS-1:0][WORD_BITS-1:0] wp_mask;

  sce_cfg_target u_cfg_target (
    .clk      (clk),
    .rst_n    (rst_n),
    .cfg_req  (cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .reg_rdata(reg_rdata),
    .cfg_ack  (cfg_ack),
    .cfg_rdata(cfg_rdata),
    .reg_write(reg_write),
    .reg_read (reg_read),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata)
  );

  lane_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_write    (reg_write),
    .reg_index    (reg_index),
    .reg_wdata    (reg_wdata),
    .lane_status  (lane_status),
    .capture_count(capture_count),
    .overrun_count(overrun_count),
    .reg_rdata    (reg_rdata),
    .wp_enable    (wp_enable),
    .wp_select    (wp_select),
    .wp_value     (wp_value),
    .wp_mask      (wp_mask)
  );

  // watchpoints
  for (genvar w = 0; w < WATCHPOINTS; w++) begin : g_watchpoint
    lane_watchpoint u_watchpoint (
      .clk          (clk),
      .rst_n        (rst_n),
      .tap          (tap),
      .enable       (wp_enable[w]),
      .staged_select(wp_select[w]),
      .staged_value (wp_value[w]),
      .staged_mask  (wp_mask[w]),
      .hit          (wp_hit[w])
    );
  end

endmodule
