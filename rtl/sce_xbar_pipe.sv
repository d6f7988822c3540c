module sce_xbar_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] xbar_in,
  output logic [255:0] xbar_out
);

  logic [255:0] first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
      xbar_out <= '0;
    end else begin
      first_q <= xbar_in;
      xbar_out <= first_q;
    end
  end

endmodule
