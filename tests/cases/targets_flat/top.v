module sce_top (swp_clk, swp_rst_n, lane_rst_n);
  input swp_clk;
  input swp_rst_n;
  input lane_rst_n;
  wire start_qn;
  wire [7:0] data;

  DFFHQNx1_ASAP7_75t_R u_sweeper_start (.CLK(swp_clk), .D(data[7]), .QN(start_qn));
  sce_lane u_lane_0 (.swp_clk(swp_clk), .swp_rst_n(swp_rst_n), .lane_rst_n(lane_rst_n), .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(2'b00), .cfg_wdata(2'b00), .rb_start(start_qn), .rb_data(data[0]));
  sce_lane u_lane_1 (.swp_clk(swp_clk), .swp_rst_n(swp_rst_n), .lane_rst_n(lane_rst_n), .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(2'b00), .cfg_wdata(2'b00), .rb_start(data[0]), .rb_data(data[1]));
  sce_lane u_lane_2 (.swp_clk(swp_clk), .swp_rst_n(swp_rst_n), .lane_rst_n(lane_rst_n), .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(2'b00), .cfg_wdata(2'b00), .rb_start(data[1]), .rb_data(data[2]));
  sce_lane u_lane_3 (.swp_clk(swp_clk), .swp_rst_n(swp_rst_n), .lane_rst_n(lane_rst_n), .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(2'b00), .cfg_wdata(2'b00), .rb_start(data[2]), .rb_data(data[3]));
  sce_lane u_lane_4 (.swp_clk(swp_clk), .swp_rst_n(swp_rst_n), .lane_rst_n(lane_rst_n), .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(2'b00), .cfg_wdata(2'b00), .rb_start(data[3]), .rb_data(data[4]));
  sce_lane u_lane_5 (.swp_clk(swp_clk), .swp_rst_n(swp_rst_n), .lane_rst_n(lane_rst_n), .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(2'b00), .cfg_wdata(2'b00), .rb_start(data[4]), .rb_data(data[5]));
  sce_lane u_lane_6 (.swp_clk(swp_clk), .swp_rst_n(swp_rst_n), .lane_rst_n(lane_rst_n), .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(2'b00), .cfg_wdata(2'b00), .rb_start(data[5]), .rb_data(data[6]));
  sce_lane u_lane_7 (.swp_clk(swp_clk), .swp_rst_n(swp_rst_n), .lane_rst_n(lane_rst_n), .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(2'b00), .cfg_wdata(2'b00), .rb_start(data[6]), .rb_data(data[7]));
endmodule
