module sce_top
  import sce_pkg::*;
(
  input  logic                   lane_clk_0,
  input  logic                   lane_rst_n_0,
  input  logic [TAP_BITS-1:0]    tap_0,
  input  logic                   strobe_0,
  output logic [WATCHPOINTS-1:0] wp_hit_0,

  input  logic                   lane_clk_1,
  input  logic                   lane_rst_n_1,
  input  logic [TAP_BITS-1:0]    tap_1,
  input  logic                   strobe_1,
  output logic [WATCHPOINTS-1:0] wp_hit_1,

  input  logic                   lane_clk_2,
  input  logic                   lane_rst_n_2,
  input  logic [TAP_BITS-1:0]    tap_2,
  input  logic                   strobe_2,
  output logic [WATCHPOINTS-1:0] wp_hit_2,

  input  logic                   lane_clk_3,
  input  logic                   lane_rst_n_3,
  input  logic [TAP_BITS-1:0]    tap_3,
  input  logic                   strobe_3,
  output logic [WATCHPOINTS-1:0] wp_hit_3,

  input  logic                   lane_clk_4,
  input  logic                   lane_rst_n_4,
  input  logic [TAP_BITS-1:0]    tap_4,
  input  logic                   strobe_4,
  output logic [WATCHPOINTS-1:0] wp_hit_4,

  input  logic                   lane_clk_5,
  input  logic                   lane_rst_n_5,
  input  logic [TAP_BITS-1:0]    tap_5,
  input  logic                   strobe_5,
  output logic [WATCHPOINTS-1:0] wp_hit_5,

  input  logic                   lane_clk_6,
  input  logic                   lane_rst_n_6,
  input  logic [TAP_BITS-1:0]    tap_6,
  input  logic                   strobe_6,
  output logic [WATCHPOINTS-1:0] wp_hit_6,

  input  logic                   lane_clk_7,
  input  logic                   lane_rst_n_7,
  input  logic [TAP_BITS-1:0]    tap_7,
  input  logic                   strobe_7,
  output logic [WATCHPOINTS-1:0] wp_hit_7,
  input  logic                   swp_clk,
  input  logic                   swp_rst_n,
  output logic [127:0]           axis_tdata,
  output logic                   axis_tvalid,
  input  logic                   axis_tready,
  output logic                   axis_tlast,

  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   xbar_clk,
  input  logic                   xbar_rst_n,
  input  logic [255:0]           xbar_in,
  output logic [255:0]           xbar_out,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [19:0]            scan_in,
  output logic [19:0]            scan_out
);

  // clock roots
  logic swp_root;
  logic xbar_root;
  logic apb_root;

  sce_clock_mux u_swp_clock_mux (
    .func_clk (swp_clk),
    .test_clk (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (swp_root)
  );

  sce_clock_mux u_xbar_clock_mux (
    .func_clk (xbar_clk),
    .test_clk (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (xbar_root)
  );

  sce_clock_mux u_apb_clock_mux (
    .func_clk (apb_clk),
    .test_clk (scan_clk),
    .test_mode(scan_mode),
    .clk_out  (apb_root)
  );

  // domain resets
  logic swp_rst_sync_n;
  logic xbar_rst_sync_n;
  logic apb_rst_sync_n;

  sce_reset_sync u_swp_reset_sync (
    .clk      (swp_root),
    .rst_n_in (swp_rst_n),
    .rst_n_out(swp_rst_sync_n)
  );

  sce_reset_sync u_xbar_reset_sync (
    .clk      (xbar_root),
    .rst_n_in (xbar_rst_n),
    .rst_n_out(xbar_rst_sync_n)
  );

  sce_reset_sync u_apb_reset_sync (
    .clk      (apb_root),
    .rst_n_in (apb_rst_n),
    .rst_n_out(apb_rst_sync_n)
  );

  // lane links
  logic [LANES-1:0]    lane_rb_load;
  logic [LANES-1:0]    lane_rb_start;
  logic [LANES-1:0]    lane_rb_ready;
  logic [LANES-1:0]    lane_rb_valid;
  logic [LANES-1:0]    lane_rb_last;
  logic [64*LANES-1:0] lane_rb_data;
  logic [LANES-1:0]    lane_cfg_req;
  logic [LANES-1:0]    lane_cfg_ack;
  logic [8*LANES-1:0]  lane_cfg_rdata;
  logic                link_write;
  logic [7:0]          link_addr;
  logic [31:0]         link_wdata;

  // lanes
  sce_lane u_lane_0 (
    .lane_clk  (lane_clk_0),
    .lane_rst_n(lane_rst_n_0),
    .tap       (tap_0),
    .strobe    (strobe_0),
    .swp_clk   (swp_root),
    .swp_rst_n (swp_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .rb_load   (lane_rb_load[0]),
    .rb_start  (lane_rb_start[0]),
    .cfg_req   (lane_cfg_req[0]),
    .cfg_write (link_write),
    .cfg_addr  (link_addr),
    .cfg_wdata (link_wdata),
    .wp_hit    (wp_hit_0),
    .scan_out  (scan_out[1:0]),
    .rb_ready  (lane_rb_ready[0]),
    .rb_valid  (lane_rb_valid[0]),
    .rb_last   (lane_rb_last[0]),
    .rb_data   (lane_rb_data[63:0]),
    .cfg_ack   (lane_cfg_ack[0]),
    .cfg_rdata (lane_cfg_rdata[7:0])
  );

  sce_lane u_lane_1 (
    .lane_clk  (lane_clk_1),
    .lane_rst_n(lane_rst_n_1),
    .tap       (tap_1),
    .strobe    (strobe_1),
    .swp_clk   (swp_root),
    .swp_rst_n (swp_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .rb_load   (lane_rb_load[1]),
    .rb_start  (lane_rb_start[1]),
    .cfg_req   (lane_cfg_req[1]),
    .cfg_write (link_write),
    .cfg_addr  (link_addr),
    .cfg_wdata (link_wdata),
    .wp_hit    (wp_hit_1),
    .scan_out  (scan_out[3:2]),
    .rb_ready  (lane_rb_ready[1]),
    .rb_valid  (lane_rb_valid[1]),
    .rb_last   (lane_rb_last[1]),
    .rb_data   (lane_rb_data[127:64]),
    .cfg_ack   (lane_cfg_ack[1]),
    .cfg_rdata (lane_cfg_rdata[15:8])
  );

  sce_lane u_lane_2 (
    .lane_clk  (lane_clk_2),
    .lane_rst_n(lane_rst_n_2),
    .tap       (tap_2),
    .strobe    (strobe_2),
    .swp_clk   (swp_root),
    .swp_rst_n (swp_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .rb_load   (lane_rb_load[2]),
    .rb_start  (lane_rb_start[2]),
    .cfg_req   (lane_cfg_req[2]),
    .cfg_write (link_write),
    .cfg_addr  (link_addr),
    .cfg_wdata (link_wdata),
    .wp_hit    (wp_hit_2),
    .scan_out  (scan_out[5:4]),
    .rb_ready  (lane_rb_ready[2]),
    .rb_valid  (lane_rb_valid[2]),
    .rb_last   (lane_rb_last[2]),
    .rb_data   (lane_rb_data[191:128]),
    .cfg_ack   (lane_cfg_ack[2]),
    .cfg_rdata (lane_cfg_rdata[23:16])
  );

  sce_lane u_lane_3 (
    .lane_clk  (lane_clk_3),
    .lane_rst_n(lane_rst_n_3),
    .tap       (tap_3),
    .strobe    (strobe_3),
    .swp_clk   (swp_root),
    .swp_rst_n (swp_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .rb_load   (lane_rb_load[3]),
    .rb_start  (lane_rb_start[3]),
    .cfg_req   (lane_cfg_req[3]),
    .cfg_write (link_write),
    .cfg_addr  (link_addr),
    .cfg_wdata (link_wdata),
    .wp_hit    (wp_hit_3),
    .scan_out  (scan_out[7:6]),
    .rb_ready  (lane_rb_ready[3]),
    .rb_valid  (lane_rb_valid[3]),
    .rb_last   (lane_rb_last[3]),
    .rb_data   (lane_rb_data[255:192]),
    .cfg_ack   (lane_cfg_ack[3]),
    .cfg_rdata (lane_cfg_rdata[31:24])
  );

  sce_lane u_lane_4 (
    .lane_clk  (lane_clk_4),
    .lane_rst_n(lane_rst_n_4),
    .tap       (tap_4),
    .strobe    (strobe_4),
    .swp_clk   (swp_root),
    .swp_rst_n (swp_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .rb_load   (lane_rb_load[4]),
    .rb_start  (lane_rb_start[4]),
    .cfg_req   (lane_cfg_req[4]),
    .cfg_write (link_write),
    .cfg_addr  (link_addr),
    .cfg_wdata (link_wdata),
    .wp_hit    (wp_hit_4),
    .scan_out  (scan_out[9:8]),
    .rb_ready  (lane_rb_ready[4]),
    .rb_valid  (lane_rb_valid[4]),
    .rb_last   (lane_rb_last[4]),
    .rb_data   (lane_rb_data[319:256]),
    .cfg_ack   (lane_cfg_ack[4]),
    .cfg_rdata (lane_cfg_rdata[39:32])
  );

  sce_lane u_lane_5 (
    .lane_clk  (lane_clk_5),
    .lane_rst_n(lane_rst_n_5),
    .tap       (tap_5),
    .strobe    (strobe_5),
    .swp_clk   (swp_root),
    .swp_rst_n (swp_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .rb_load   (lane_rb_load[5]),
    .rb_start  (lane_rb_start[5]),
    .cfg_req   (lane_cfg_req[5]),
    .cfg_write (link_write),
    .cfg_addr  (link_addr),
    .cfg_wdata (link_wdata),
    .wp_hit    (wp_hit_5),
    .scan_out  (scan_out[11:10]),
    .rb_ready  (lane_rb_ready[5]),
    .rb_valid  (lane_rb_valid[5]),
    .rb_last   (lane_rb_last[5]),
    .rb_data   (lane_rb_data[383:320]),
    .cfg_ack   (lane_cfg_ack[5]),
    .cfg_rdata (lane_cfg_rdata[47:40])
  );

  sce_lane u_lane_6 (
    .lane_clk  (lane_clk_6),
    .lane_rst_n(lane_rst_n_6),
    .tap       (tap_6),
    .strobe    (strobe_6),
    .swp_clk   (swp_root),
    .swp_rst_n (swp_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .rb_load   (lane_rb_load[6]),
    .rb_start  (lane_rb_start[6]),
    .cfg_req   (lane_cfg_req[6]),
    .cfg_write (link_write),
    .cfg_addr  (link_addr),
    .cfg_wdata (link_wdata),
    .wp_hit    (wp_hit_6),
    .scan_out  (scan_out[13:12]),
    .rb_ready  (lane_rb_ready[6]),
    .rb_valid  (lane_rb_valid[6]),
    .rb_last   (lane_rb_last[6]),
    .rb_data   (lane_rb_data[447:384]),
    .cfg_ack   (lane_cfg_ack[6]),
    .cfg_rdata (lane_cfg_rdata[55:48])
  );

  sce_lane u_lane_7 (
    .lane_clk  (lane_clk_7),
    .lane_rst_n(lane_rst_n_7),
    .tap       (tap_7),
    .strobe    (strobe_7),
    .swp_clk   (swp_root),
    .swp_rst_n (swp_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .rb_load   (lane_rb_load[7]),
    .rb_start  (lane_rb_start[7]),
    .cfg_req   (lane_cfg_req[7]),
    .cfg_write (link_write),
    .cfg_addr  (link_addr),
    .cfg_wdata (link_wdata),
    .wp_hit    (wp_hit_7),
    .scan_out  (scan_out[15:14]),
    .rb_ready  (lane_rb_ready[7]),
    .rb_valid  (lane_rb_valid[7]),
    .rb_last   (lane_rb_last[7]),
    .rb_data   (lane_rb_data[511:448]),
    .cfg_ack   (lane_cfg_ack[7]),
    .cfg_rdata (lane_cfg_rdata[63:56])
  );

  // the top's own chains are stitched after synthesis
  logic unused_scan_in;

  assign scan_out[19:16] = 4'd0;
  assign unused_scan_in = ^scan_in[19:16];

  // configuration
  logic       engine_req;
  logic       engine_ack;
  logic [7:0] engine_rdata;

  sce_apb u_apb (
    .apb_clk     (apb_root),
    .apb_rst_n   (apb_rst_sync_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .swp_rst_n   (swp_rst_n),
    .lane_rst_n  ({lane_rst_n_7, lane_rst_n_6, lane_rst_n_5, lane_rst_n_4,
                   lane_rst_n_3, lane_rst_n_2, lane_rst_n_1, lane_rst_n_0}),
    .link_write  (link_write),
    .link_addr   (link_addr),
    .link_wdata  (link_wdata),
    .engine_req  (engine_req),
    .engine_ack  (engine_ack),
    .engine_rdata(engine_rdata),
    .lane_req    (lane_cfg_req),
    .lane_ack    (lane_cfg_ack),
    .lane_rdata  (lane_cfg_rdata)
  );

  // readback spine
  logic [LANES-1:0] sweep_load;
  logic [LANES-1:0] sweep_start;
  logic [LANES-1:0] lanes_ready;
  logic             east_valid;
  logic             east_last;
  logic [63:0]      east_data;

  sce_collector u_collector (
    .clk       (swp_root),
    .rst_n     (swp_rst_sync_n),
    .load      (sweep_load),
    .start     (sweep_start),
    .ready     (lanes_ready),
    .rb_load   (lane_rb_load),
    .rb_start  (lane_rb_start),
    .rb_ready  (lane_rb_ready),
    .rb_valid  (lane_rb_valid),
    .rb_last   (lane_rb_last),
    .rb_data   (lane_rb_data),
    .east_valid(east_valid),
    .east_last (east_last),
    .east_data (east_data)
  );

  // sweeper
  logic        clear_done;
  logic        buffer_free;
  logic [1:0]  buffer_busy;
  logic        snap_start;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;

  sce_sweeper u_sweeper (
    .clk        (swp_root),
    .rst_n      (swp_rst_sync_n),
    .cfg_req    (engine_req),
    .cfg_write  (link_write),
    .cfg_addr   (link_addr),
    .cfg_wdata  (link_wdata),
    .cfg_ack    (engine_ack),
    .cfg_rdata  (engine_rdata),
    .lane_load  (sweep_load),
    .lane_start (sweep_start),
    .lanes_ready(lanes_ready),
    .east_valid (east_valid),
    .east_last  (east_last),
    .east_data  (east_data),
    .clear_done (clear_done),
    .buffer_free(buffer_free),
    .buffer_busy(buffer_busy),
    .snap_start (snap_start),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last)
  );

  // compressor and capture buffers
  sce_compressor u_compressor (
    .swp_clk    (swp_root),
    .swp_rst_n  (swp_rst_sync_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .snap_start (snap_start),
    .axis_tready(axis_tready),
    .clear_done (clear_done),
    .buffer_free(buffer_free),
    .buffer_busy(buffer_busy),
    .axis_tdata (axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast (axis_tlast)
  );

  // pass-through bus
  sce_xbar_pipe u_xbar_pipe (
    .clk     (xbar_root),
    .rst_n   (xbar_rst_sync_n),
    .xbar_in (xbar_in),
    .xbar_out(xbar_out)
  );

endmodule
