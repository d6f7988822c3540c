// A top with one lane: each cluster port reaches its lane pin alone, and
// lane_rst_n_0 also reaches the buffer of the reset observer.
module sce_top (tap_0, lane_rst_n_0, wp_hit_0, observed);
  input [1:0] tap_0;
  input lane_rst_n_0;
  output [1:0] wp_hit_0;
  output observed;
  wire lane_rst_n_0_observer;

  BUFx2_ASAP7_75t_R lane_rst_n_0_observer_buffer (.A(lane_rst_n_0),
    .Y(lane_rst_n_0_observer));
  DFFHQNx1_ASAP7_75t_R observer (.CLK(lane_rst_n_0_observer),
    .D(lane_rst_n_0_observer),
    .QN(observed));
  sce_lane u_lane_0 (.lane_rst_n(lane_rst_n_0),
    .tap({tap_0[1],
    tap_0[0]}),
    .wp_hit({wp_hit_0[1],
    wp_hit_0[0]}));
endmodule
