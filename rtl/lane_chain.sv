module lane_chain
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [TAP_BITS-1:0]  shadow,
  input  logic [31:0]          shadow_tag,
  input  logic                 full,
  input  logic                 flush_req,
  input  logic                 rb_load,
  input  logic                 rb_start,
  output logic                 taken,
  output logic                 flush_ack,
  output logic                 rb_ready,
  output logic                 rb_valid,
  output logic                 rb_last,
  output logic [WORD_BITS-1:0] rb_data
);

  logic full_sync;
  logic flush_sync;
  logic load;
  logic taken_next;
  logic flush_ack_next;

  sce_sync u_full_sync (
    .clk(clk),
    .d  (full),
    .q  (full_sync)
  );

  sce_sync u_flush_sync (
    .clk(clk),
    .d  (flush_req),
    .q  (flush_sync)
  );

  assign load = rb_load && rb_ready;

  // transfer handshake
  // a load in the cycle that first sees the flush request still goes ahead and
  // takes the old capture, which the lane reset leaves unchanged
  always_comb begin
    taken_next = taken;
    flush_ack_next = flush_ack;
    if (taken) begin
      taken_next = full_sync;
    end else if (flush_ack) begin
      flush_ack_next = flush_sync;
    end else if (load) begin
      taken_next = 1'b1;
    end else if (flush_sync) begin
      flush_ack_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      flush_ack <= 1'b0;
      rb_ready <= 1'b0;
    end else begin
      taken <= taken_next;
      flush_ack <= flush_ack_next;
      rb_ready <= !taken_next && !flush_ack_next && full_sync && !flush_sync;
    end
  end

  // readback sequence
  logic       loaded;
  logic       sending;
  logic [4:0] word_count;
  logic       shift;

  assign shift = sending && word_count != 5'(TAP_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      sending <= 1'b0;
      word_count <= '0;
      rb_valid <= 1'b0;
      rb_last <= 1'b0;
    end else begin
      rb_valid <= sending;
      rb_last <= shift ? 1'b0 : sending;
      if (rb_load) begin
        loaded <= rb_ready;
        sending <= rb_ready && rb_start;
        word_count <= '0;
      end else if (sending) begin
        sending <= shift;
        word_count <= word_count + 5'd1;
      end else if (rb_start && loaded) begin
        sending <= 1'b1;
        word_count <= '0;
      end
    end
  end

  // readback chain
  // the chain rotates, and after its 24 shifts it holds the capture again for
  // a later start
  logic [TAP_BITS-1:0] chain;
  logic [31:0]         chain_tag;
  logic [31:0]         crc;

  for (genvar j = 0; j < TAP_WORDS; j++) begin : g_chain
    localparam int NEXT = (j + 1) % TAP_WORDS;
    logic                 word_clk;
    logic [WORD_BITS-1:0] word;

    sce_clock_gate u_gate (
      .clk        (clk),
      .enable     (load || shift),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (load) begin
        word <= shadow[j*WORD_BITS +: WORD_BITS];
      end else begin
        word <= chain[NEXT*WORD_BITS +: WORD_BITS];
      end
    end

    assign chain[j*WORD_BITS +: WORD_BITS] = word;
  end

  logic tag_clk;

  sce_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    chain_tag <= shadow_tag;
  end

  // crc and output word
  lane_crc32 u_crc32 (
    .clk        (clk),
    .restart    (!sending || load),
    .advance    (shift),
    .load       (load),
    .load_word  (shadow[WORD_BITS-1:0]),
    .shift_word (chain[2*WORD_BITS-1:WORD_BITS]),
    .crc        (crc)
  );

  always_ff @(posedge clk) begin
    if (shift) begin
      rb_data <= chain[WORD_BITS-1:0];
    end else if (sending) begin
      rb_data <= {chain_tag, ~crc};
    end
  end

endmodule
