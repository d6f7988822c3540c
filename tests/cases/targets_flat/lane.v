module sce_lane (swp_clk, swp_rst_n, lane_rst_n, cfg_req, cfg_write, cfg_addr, cfg_wdata, rb_start, rb_data);
  input swp_clk;
  input swp_rst_n;
  input lane_rst_n;
  input cfg_req;
  input cfg_write;
  input [1:0] cfg_addr;
  input [1:0] cfg_wdata;
  input rb_start;
  output rb_data;
  wire start_qn;

  DFFHQNx1_ASAP7_75t_R u_chain_start (.CLK(swp_clk), .D(rb_start), .QN(start_qn));
  INVx1_ASAP7_75t_R u_chain_out (.A(start_qn), .Y(rb_data));
endmodule
