module sce_lane (lane_clk,
    lane_rst_n,
    scan_clk,
    scan_en,
    scan_mode,
    swp_clk,
    swp_rst_n,
    scan_in,
    scan_out);
 input lane_clk;
 input lane_rst_n;
 input scan_clk;
 input scan_en;
 input scan_mode;
 input swp_clk;
 input swp_rst_n;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock_select_n;
 wire lane_root;
 wire swp_root;
 wire lane_q0;
 wire lane_q1;
 wire lane_q2;
 wire swp_q0;
 wire swp_q1;

 INVx1_ASAP7_75t_R u_mode_inv (.A(scan_mode),
    .Y(clock_select_n));
 AO22x1_ASAP7_75t_R u_lane_mux (.A1(lane_clk),
    .A2(clock_select_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(lane_root));
 BUFx2_ASAP7_75t_R u_swp_buf (.A(swp_clk),
    .Y(swp_root));
 SDFHx1_ASAP7_75t_R \lane_word[0]$_DFF_P_  (.CLK(lane_root),
    .D(lane_q2),
    .QN(lane_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \lane_word[1]$_DFF_P_  (.CLK(lane_root),
    .D(lane_q0),
    .QN(lane_q1),
    .SE(scan_en),
    .SI(scan_en));
 SDFHx2_ASAP7_75t_R \lane_word[2]$_DFF_P_  (.CLK(lane_root),
    .D(lane_q1),
    .QN(lane_q2),
    .SE(scan_en),
    .SI(lane_q1));
 SDFHx1_ASAP7_75t_R \swp_word[0]$_DFF_P_  (.CLK(swp_root),
    .D(swp_q1),
    .QN(swp_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \swp_word[1]$_DFF_P_  (.CLK(swp_root),
    .D(swp_q0),
    .QN(swp_q1),
    .SE(scan_en),
    .SI(swp_q0));
 BUFx2_ASAP7_75t_R u_scan_out_0 (.A(lane_q2),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_scan_out_1 (.A(swp_q1),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 ();
endmodule
