module sce_apb
  import sce_pkg::*;
(
  input  logic               apb_clk,
  input  logic               apb_rst_n,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  input  logic               swp_rst_n,
  input  logic [LANES-1:0]   lane_rst_n,

  output logic               link_write,
  output logic [7:0]         link_addr,
  output logic [31:0]        link_wdata,
  output logic               engine_req,
  input  logic               engine_ack,
  input  logic [7:0]         engine_rdata,
  output logic [LANES-1:0]   lane_req,
  input  logic [LANES-1:0]   lane_ack,
  input  logic [8*LANES-1:0] lane_rdata
);

  localparam int TARGETS = LANES + 1;
  localparam logic [31:0] ID_VALUE = {16'h5CE0, 8'(LANES), 8'(WATCHPOINTS)};

  // address decode
  // Target 0 is the engine and target N+1 is lane N, as the address regions.
  logic [3:0]     region;
  logic [5:0]     word;
  logic [2:0]     watchpoint_slot;
  logic [2:0]     watchpoint_register;
  logic           engine_defined;
  logic           lane_defined;
  logic           is_id;
  logic           defined;
  logic [LANES:0] region_select;
  logic           unused_paddr;

  assign region = apb_paddr[11:8];
  assign word = apb_paddr[7:2];
  assign watchpoint_slot = word[5:3];
  assign watchpoint_register = word[2:0];
  assign unused_paddr = ^apb_paddr[1:0];
  assign region_select = (LANES+1)'(1) << region;

  assign is_id = region == 4'd0 && word == 6'd0;
  assign engine_defined = word <= 6'd5;
  assign lane_defined = word <= 6'd3
                     || (watchpoint_slot >= 3'd1
                         && 32'(watchpoint_slot) <= WATCHPOINTS
                         && watchpoint_register <= 3'd4);

  always_comb begin
    if (region == 4'd0) begin
      defined = engine_defined;
    end else if (32'(region) <= LANES) begin
      defined = lane_defined;
    end else begin
      defined = 1'b0;
    end
  end

  // link requesters
  logic [TARGETS-1:0]   target_start;
  logic [TARGETS-1:0]   target_done;
  logic [TARGETS-1:0]   target_error;
  logic [TARGETS-1:0]   target_byte_taken;
  logic [TARGETS-1:0]   target_req;
  logic [TARGETS-1:0]   target_ack;
  logic [TARGETS-1:0]   target_rst_n;
  logic [8*TARGETS-1:0] target_rdata;

  assign target_rst_n = {lane_rst_n, swp_rst_n};
  assign target_ack = {lane_ack, engine_ack};
  assign target_rdata = {lane_rdata, engine_rdata};
  assign engine_req = target_req[0];
  assign lane_req = target_req[TARGETS-1:1];

  for (genvar t = 0; t < TARGETS; t++) begin : target
    sce_cfg_source u_source (
      .clk         (apb_clk),
      .rst_n       (apb_rst_n),
      .target_rst_n(target_rst_n[t]),
      .start       (target_start[t]),
      .write       (link_write),
      .done        (target_done[t]),
      .error       (target_error[t]),
      .byte_taken  (target_byte_taken[t]),
      .cfg_req     (target_req[t]),
      .cfg_ack     (target_ack[t])
    );
  end

  // apb slave
  // pready is registered, so every transfer has at least one wait state.
  // The link bus is loaded with the access and held while a requester runs.
  logic               waiting;
  logic               access;
  logic [TARGETS-1:0] active;
  logic               active_taken;
  logic [7:0]         active_rdata;
  logic [31:0]        collected;
  logic               any_done;
  logic               any_error;

  assign access = apb_psel && apb_penable && !apb_pready && !waiting;
  assign active_taken = |(target_byte_taken & active);
  assign any_done = |target_done;
  assign any_error = |(target_done & target_error);

  always_comb begin
    active_rdata = 8'd0;
    for (int t = 0; t < TARGETS; t++) begin
      active_rdata = active_rdata | (target_rdata[8*t +: 8] & {8{active[t]}});
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
      active <= '0;
      target_start <= '0;
      link_write <= 1'b0;
      link_addr <= 8'd0;
      link_wdata <= 32'd0;
      collected <= 32'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      target_start <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;

      if (access) begin
        if (!defined) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (is_id) begin
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : ID_VALUE;
        end else begin
          waiting <= 1'b1;
          active <= region_select;
          target_start <= region_select;
          link_write <= apb_pwrite;
          link_addr <= {word, 2'd0};
          link_wdata <= apb_pwrite ? apb_pwdata : 32'd0;
          collected <= 32'd0;
        end
      end

      // read bytes, byte 0 first
      if (waiting && !link_write && active_taken) begin
        case (link_addr[1:0])
          2'd0: collected[7:0] <= active_rdata;
          2'd1: collected[15:8] <= active_rdata;
          2'd2: collected[23:16] <= active_rdata;
          default: collected[31:24] <= active_rdata;
        endcase
        link_addr[1:0] <= link_addr[1:0] + 2'd1;
      end

      if (waiting && any_done) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= any_error;
        apb_prdata <= (any_error || link_write) ? 32'd0 : collected;
      end
    end
  end

endmodule
