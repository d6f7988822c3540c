module sce_sweep_regs
  import sce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [7:0]       cfg_rdata,

  output logic [LANES-1:0] lane_enable,
  output logic [15:0]      sweep_timeout,
  input  logic             clear_done,
  input  logic [1:0]       buffer_busy,
  input  logic [LANES-1:0] lanes_ready,
  input  logic [31:0]      snapshot_count,
  input  logic [8:0]       drain_max
);

  localparam logic [5:0] LANE_ENABLE = 6'h01;
  localparam logic [5:0] SWEEP_TIMEOUT = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] SNAPSHOT_COUNT = 6'h04;
  localparam logic [5:0] DRAIN_MAX = 6'h05;

  logic        reg_write;
  logic        reg_read;
  logic [5:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        unused_fields;

  sce_cfg_target u_cfg_target (
    .clk      (clk),
    .rst_n    (rst_n),
    .cfg_req  (cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .reg_rdata(reg_rdata),
    .cfg_ack  (cfg_ack),
    .cfg_rdata(cfg_rdata),
    .reg_write(reg_write),
    .reg_read (reg_read),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata)
  );

  assign unused_fields = ^{reg_read, reg_wdata[31:16]};

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
      sweep_timeout <= 16'h1000;
    end else if (reg_write) begin
      if (reg_index == LANE_ENABLE) begin
        lane_enable <= reg_wdata[LANES-1:0];
      end
      if (reg_index == SWEEP_TIMEOUT) begin
        sweep_timeout <= reg_wdata[15:0];
      end
    end
  end

  // read mux
  always_comb begin
    case (reg_index)
      LANE_ENABLE: reg_rdata = 32'(lane_enable);
      SWEEP_TIMEOUT: reg_rdata = 32'(sweep_timeout);
      STATUS: reg_rdata = {16'd0, lanes_ready, 5'd0, buffer_busy, clear_done};
      SNAPSHOT_COUNT: reg_rdata = snapshot_count;
      DRAIN_MAX: reg_rdata = 32'(drain_max);
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
