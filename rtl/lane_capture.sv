module lane_capture
  import sce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [TAP_BITS-1:0] tap,
  input  logic                strobe,
  input  logic                taken,
  input  logic                flush_ack,
  output logic [TAP_BITS-1:0] shadow,
  output logic [31:0]         shadow_tag,
  output logic                full,
  output logic                flush_req,
  output logic [2:0]          lane_status,
  output logic [31:0]         capture_count,
  output logic [31:0]         overrun_count
);

  logic strobe_q;
  logic armed;
  logic releasing;
  logic flushing;
  logic taken_sync;
  logic flush_ack_sync;
  logic capture;
  logic overrun;

  sce_sync u_taken_sync (
    .clk(clk),
    .d  (taken),
    .q  (taken_sync)
  );

  sce_sync u_flush_ack_sync (
    .clk(clk),
    .d  (flush_ack),
    .q  (flush_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= strobe;
    end
  end

  assign capture = strobe_q && armed;
  assign overrun = strobe_q && !armed;

  // arm, fill and release
  // reset starts a flush, and the lane arms only after the acknowledge has
  // risen and fallen again, when no load of the old shadow can be in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      full <= 1'b0;
      releasing <= 1'b0;
      flushing <= 1'b1;
      flush_req <= 1'b1;
    end else if (flushing) begin
      if (flush_req && flush_ack_sync) begin
        flush_req <= 1'b0;
      end
      if (!flush_req && !flush_ack_sync) begin
        flushing <= 1'b0;
        armed <= 1'b1;
      end
    end else if (capture) begin
      armed <= 1'b0;
      full <= 1'b1;
    end else if (full && taken_sync) begin
      full <= 1'b0;
      releasing <= 1'b1;
    end else if (releasing && !taken_sync) begin
      releasing <= 1'b0;
      armed <= 1'b1;
    end
  end

  assign lane_status = {flushing, full, armed};

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_count <= '0;
      overrun_count <= '0;
    end else begin
      if (capture) begin
        capture_count <= capture_count + 32'd1;
      end
      if (overrun) begin
        overrun_count <= overrun_count + 32'd1;
      end
    end
  end

  // shadow register
  // no reset and no mux on D, because a load on the sweep side that races a
  // lane reset must still take one whole capture
  for (genvar j = 0; j < TAP_WORDS; j++) begin : g_shadow
    logic                 word_clk;
    logic [WORD_BITS-1:0] word;

    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= tap[j*WORD_BITS +: WORD_BITS];
    end

    assign shadow[j*WORD_BITS +: WORD_BITS] = word;
  end

  logic tag_clk;

  sce_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    shadow_tag <= {overrun_count[15:0], capture_count[15:0] + 16'd1};
  end

endmodule
