module sce_cfg_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        cfg_ack,
  output logic [7:0]  cfg_rdata,
  output logic        reg_write,
  output logic        reg_read,
  output logic [5:0]  reg_index,
  output logic [31:0] reg_wdata
);

  logic        busy;
  logic        start;
  logic        req_sync;
  logic [1:0]  byte_select;
  logic [31:8] holding;

  sce_sync u_req_sync (
    .clk(clk),
    .d  (cfg_req),
    .q  (req_sync)
  );

  // request control
  // a request that is still high when reset ends is served, because the
  // requester may have kept it up across the reset and waits for the acknowledge
  assign start = req_sync && !busy && !cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cfg_ack <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
    end else begin
      reg_write <= start && cfg_write;
      reg_read <= start && !cfg_write && cfg_addr[1:0] == 2'd0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy) begin
        busy <= 1'b0;
        cfg_ack <= 1'b1;
      end else if (!req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // request fields
  // the requester holds these from before cfg_req rises, and they are stable
  // once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (start) begin
      reg_index <= cfg_addr[7:2];
      byte_select <= cfg_addr[1:0];
      reg_wdata <= cfg_wdata;
    end
  end

  // holding register and read byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= '0;
      cfg_rdata <= '0;
    end else if (busy) begin
      if (reg_read) begin
        holding <= reg_rdata[31:8];
        cfg_rdata <= reg_rdata[7:0];
      end else if (reg_write) begin
        cfg_rdata <= '0;
      end else begin
        case (byte_select)
          2'd1: cfg_rdata <= holding[15:8];
          2'd2: cfg_rdata <= holding[23:16];
          default: cfg_rdata <= holding[31:24];
        endcase
      end
    end
  end

endmodule
