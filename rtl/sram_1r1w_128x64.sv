module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  sce_clock_gate u_read_clock_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  sce_clock_gate u_write_clock_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  // whole words only, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

  // checked only out of reset and shift, because the enables are not yet
  // defined before the reset has acted and carry scan data in shift mode
  always_ff @(posedge clk) begin
    if (rst_n && read_enable && write_enable && !scan_en) begin
      read_write_collision : assert (read_address != write_address);
    end
  end

endmodule
