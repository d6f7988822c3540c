// The same block with tap[1] wired straight into a gate: the pin check must refuse it.
module blk (tap, strobe, wp_hit);
  input [1:0] tap;
  input strobe;
  output [0:0] wp_hit;
  wire n1, n2, n3, n4;
  BUFx2_ASAP7_75t_R input1 (.A(tap[0]), .Y(n1));
  BUFx2_ASAP7_75t_R input3 (.A(strobe), .Y(n3));
  AND2x2_ASAP7_75t_R g1 (.A(n1), .B(tap[1]), .Y(n4));
  BUFx2_ASAP7_75t_R output1 (.A(n4), .Y(wp_hit[0]));
endmodule
