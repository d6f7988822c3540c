// The same top, but placement has put a buffer between tap_0[1] and its
// lane pin, so the port over the pin and the pin are on two nets.
module sce_top (tap_0, lane_rst_n_0, wp_hit_0, observed);
  input [1:0] tap_0;
  input lane_rst_n_0;
  output [1:0] wp_hit_0;
  output observed;
  wire lane_rst_n_0_observer;
  wire net7;

  BUFx2_ASAP7_75t_R lane_rst_n_0_observer_buffer (.A(lane_rst_n_0),
    .Y(lane_rst_n_0_observer));
  DFFHQNx1_ASAP7_75t_R observer (.CLK(lane_rst_n_0_observer),
    .D(lane_rst_n_0_observer),
    .QN(observed));
  BUFx4_ASAP7_75t_R rebuffer7 (.A(tap_0[1]),
    .Y(net7));
  sce_lane u_lane_0 (.lane_rst_n(lane_rst_n_0),
    .tap({net7,
    tap_0[0]}),
    .wp_hit({wp_hit_0[1],
    wp_hit_0[0]}));
endmodule
