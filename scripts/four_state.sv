`timescale 1ns / 1ps
module four_state_tb;
  import sce_pkg::*;

  localparam realtime RESET_TIME = 200ns;
  localparam realtime RUN_TIME = 3000ns;
  localparam realtime SAMPLE_STEP = 0.1ns;

  logic [LANES-1:0] lane_clk = '0;
  logic swp_clk = 1'b0;
  logic xbar_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic lane_rst_n = 1'b0;
  logic swp_rst_n = 1'b0;
  logic xbar_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  wire [WATCHPOINTS-1:0] wp_hit [LANES];
  wire axis_tvalid;
  wire axis_tlast;
  wire apb_pready;
  wire apb_pslverr;

  // clocks at their own periods, with odd phases so that no two edges meet
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(0.07ns * lane);
      forever #0.625ns lane_clk[lane] = !lane_clk[lane];
    end
  end
  initial forever #0.588ns swp_clk = !swp_clk;
  initial begin
    #0.31ns;
    forever #0.5ns xbar_clk = !xbar_clk;
  end
  initial begin
    #0.9ns;
    forever #5ns apb_clk = !apb_clk;
  end

  // idle ports: no strobe, no APB transfer, the stream sink not ready
  sce_top dut (
    .lane_clk_0  (lane_clk[0]),
    .lane_rst_n_0(lane_rst_n),
    .tap_0       ('0),
    .strobe_0    (1'b0),
    .wp_hit_0    (wp_hit[0]),
    .lane_clk_1  (lane_clk[1]),
    .lane_rst_n_1(lane_rst_n),
    .tap_1       ('0),
    .strobe_1    (1'b0),
    .wp_hit_1    (wp_hit[1]),
    .lane_clk_2  (lane_clk[2]),
    .lane_rst_n_2(lane_rst_n),
    .tap_2       ('0),
    .strobe_2    (1'b0),
    .wp_hit_2    (wp_hit[2]),
    .lane_clk_3  (lane_clk[3]),
    .lane_rst_n_3(lane_rst_n),
    .tap_3       ('0),
    .strobe_3    (1'b0),
    .wp_hit_3    (wp_hit[3]),
    .lane_clk_4  (lane_clk[4]),
    .lane_rst_n_4(lane_rst_n),
    .tap_4       ('0),
    .strobe_4    (1'b0),
    .wp_hit_4    (wp_hit[4]),
    .lane_clk_5  (lane_clk[5]),
    .lane_rst_n_5(lane_rst_n),
    .tap_5       ('0),
    .strobe_5    (1'b0),
    .wp_hit_5    (wp_hit[5]),
    .lane_clk_6  (lane_clk[6]),
    .lane_rst_n_6(lane_rst_n),
    .tap_6       ('0),
    .strobe_6    (1'b0),
    .wp_hit_6    (wp_hit[6]),
    .lane_clk_7  (lane_clk[7]),
    .lane_rst_n_7(lane_rst_n),
    .tap_7       ('0),
    .strobe_7    (1'b0),
    .wp_hit_7    (wp_hit[7]),
    .swp_clk     (swp_clk),
    .swp_rst_n   (swp_rst_n),
    .axis_tdata  (),
    .axis_tvalid (axis_tvalid),
    .axis_tready (1'b0),
    .axis_tlast  (axis_tlast),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .xbar_clk    (xbar_clk),
    .xbar_rst_n  (xbar_rst_n),
    .xbar_in     ('0),
    .xbar_out    (),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // lane links, which have no top port
  wire [LANES-1:0] rb_valid = {dut.u_lane_7.rb_valid, dut.u_lane_6.rb_valid, dut.u_lane_5.rb_valid,
    dut.u_lane_4.rb_valid, dut.u_lane_3.rb_valid, dut.u_lane_2.rb_valid, dut.u_lane_1.rb_valid,
    dut.u_lane_0.rb_valid};
  wire [LANES-1:0] rb_last = {dut.u_lane_7.rb_last, dut.u_lane_6.rb_last, dut.u_lane_5.rb_last,
    dut.u_lane_4.rb_last, dut.u_lane_3.rb_last, dut.u_lane_2.rb_last, dut.u_lane_1.rb_last,
    dut.u_lane_0.rb_last};
  wire [LANES-1:0] rb_ready = {dut.u_lane_7.rb_ready, dut.u_lane_6.rb_ready, dut.u_lane_5.rb_ready,
    dut.u_lane_4.rb_ready, dut.u_lane_3.rb_ready, dut.u_lane_2.rb_ready, dut.u_lane_1.rb_ready,
    dut.u_lane_0.rb_ready};
  wire [LANES-1:0] cfg_ack = {dut.u_lane_7.cfg_ack, dut.u_lane_6.cfg_ack, dut.u_lane_5.cfg_ack,
    dut.u_lane_4.cfg_ack, dut.u_lane_3.cfg_ack, dut.u_lane_2.cfg_ack, dut.u_lane_1.cfg_ack,
    dut.u_lane_0.cfg_ack};

  int samples = 0;
  int unknown = 0;

  task automatic flag(string name, string value);
    unknown++;
    if (unknown <= 20)
      $display("four state: %s is %s at %t", name, value, $realtime);
  endtask

  task automatic sample();
    samples++;
    if ($isunknown(axis_tvalid)) flag("axis_tvalid", $sformatf("%b", axis_tvalid));
    if ($isunknown(axis_tlast)) flag("axis_tlast", $sformatf("%b", axis_tlast));
    if ($isunknown(apb_pready)) flag("apb_pready", $sformatf("%b", apb_pready));
    if ($isunknown(apb_pslverr)) flag("apb_pslverr", $sformatf("%b", apb_pslverr));
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(wp_hit[lane])) flag($sformatf("wp_hit_%0d", lane), $sformatf("%b", wp_hit[lane]));
    end
    if ($isunknown(rb_valid)) flag("lane rb_valid", $sformatf("%b", rb_valid));
    if ($isunknown(rb_last)) flag("lane rb_last", $sformatf("%b", rb_last));
    if ($isunknown(rb_ready)) flag("lane rb_ready", $sformatf("%b", rb_ready));
    if ($isunknown(cfg_ack)) flag("lane cfg_ack", $sformatf("%b", cfg_ack));
  endtask

  // a run that does not start from X proves nothing
  initial begin
    #0.01ns;
    if (!$isunknown({axis_tvalid, rb_valid})) begin
      $error("four state: the registers did not start unknown");
      $finish;
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #RESET_TIME;
    lane_rst_n = 1'b1;
    swp_rst_n = 1'b1;
    xbar_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (int'(RUN_TIME / SAMPLE_STEP)) begin
      sample();
      #SAMPLE_STEP;
    end
    $display("four state: %0d samples from reset release, %0d unknown", samples, unknown);
    if (samples == 0 || unknown > 0)
      $error("four state: FAIL");
    else
      $display("four state: PASS");
    $finish;
  end
endmodule
