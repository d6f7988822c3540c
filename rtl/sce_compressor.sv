module sce_compressor (
  input  logic         swp_clk,
  input  logic         swp_rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_last,
  input  logic         snap_start,
  input  logic         axis_tready,
  output logic         clear_done,
  output logic         buffer_free,
  output logic [1:0]   buffer_busy,
  output logic [127:0] axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast
);

  logic [9:0]  position_q;

  logic        valid_stage [1:7];
  logic        last_stage  [1:7];
  logic [63:0] word_stage  [1:7];
  logic [9:0]  position_s1;
  logic [8:0]  hash_s1;

  logic            candidate_valid_s4;
  logic [9:0]      position_s4;
  logic [3:0]      entry_valid_s4;
  logic [3:0][9:0] entry_position_s4;

  logic [3:0]      equal_s7;
  logic [3:0][9:0] chain_position_s7;
  logic [3:0][9:0] chain_next_s7;
  logic [3:0][8:0] chain_distance_s7;

  logic            previous_literal;
  logic            previous_match;
  logic [63:0]     previous_word;
  logic            current_literal;
  logic            current_match;
  logic [63:0]     current_word;
  logic            closing;
  logic [3:0]      match_alive;
  logic [3:0][8:0] match_distance;
  logic [7:0]      match_length;

  logic            bundle_valid;
  logic [147:0]    bundle_data;
  logic [7:0]      bundle_length;
  logic            bundle_end;

  logic            line_valid;
  logic [127:0]    line_data;
  logic            line_last;

  // word positions
  always_ff @(posedge swp_clk) begin
    if (!swp_rst_n) begin
      position_q <= '0;
    end else if (word_valid) begin
      position_q <= position_q + 10'd1;
    end
    position_s1 <= position_q;
  end

  // word pipeline
  always_ff @(posedge swp_clk) begin
    if (!swp_rst_n) begin
      for (int stage = 1; stage <= 7; stage++) begin
        valid_stage[stage] <= 1'b0;
      end
    end else begin
      valid_stage[1] <= word_valid;
      for (int stage = 2; stage <= 7; stage++) begin
        valid_stage[stage] <= valid_stage[stage-1];
      end
    end
    last_stage[1] <= word_last;
    word_stage[1] <= word_data;
    for (int stage = 2; stage <= 7; stage++) begin
      last_stage[stage] <= last_stage[stage-1];
      word_stage[stage] <= word_stage[stage-1];
    end
  end

  cmp_hash u_hash (
    .word(word_stage[1]),
    .hash(hash_s1)
  );

  cmp_bucket_table u_bucket_table (
    .clk               (swp_clk),
    .rst_n             (swp_rst_n),
    .scan_en           (scan_en),
    .in_valid          (valid_stage[1]),
    .in_hash           (hash_s1),
    .in_position       (position_s1),
    .clear_done        (clear_done),
    .out_valid         (candidate_valid_s4),
    .out_position      (position_s4),
    .out_entry_valid   (entry_valid_s4),
    .out_entry_position(entry_position_s4)
  );

  cmp_history u_history (
    .clk               (swp_clk),
    .rst_n             (swp_rst_n),
    .scan_en           (scan_en),
    .write_valid       (valid_stage[1]),
    .write_position    (position_s1[8:0]),
    .write_word        (word_stage[1]),
    .read_valid        (candidate_valid_s4),
    .read_position     (position_s4),
    .candidate_valid   (entry_valid_s4),
    .candidate_position(entry_position_s4),
    .compare_word      (word_stage[6]),
    .equal             (equal_s7),
    .chain_position    (chain_position_s7),
    .chain_next        (chain_next_s7),
    .chain_distance    (chain_distance_s7)
  );

  cmp_match u_match (
    .clk           (swp_clk),
    .rst_n         (swp_rst_n),
    .in_valid      (valid_stage[7]),
    .in_last       (last_stage[7]),
    .in_word       (word_stage[7]),
    .in_equal      (equal_s7),
    .in_position   (chain_position_s7),
    .in_next       (chain_next_s7),
    .in_distance   (chain_distance_s7),
    .previous_literal (previous_literal),
    .previous_match   (previous_match),
    .previous_word    (previous_word),
    .current_literal(current_literal),
    .current_match  (current_match),
    .current_word   (current_word),
    .closing       (closing),
    .match_alive   (match_alive),
    .match_distance(match_distance),
    .match_length  (match_length)
  );

  cmp_token u_token (
    .clk           (swp_clk),
    .rst_n         (swp_rst_n),
    .previous_literal (previous_literal),
    .previous_match   (previous_match),
    .previous_word    (previous_word),
    .current_literal(current_literal),
    .current_match  (current_match),
    .current_word   (current_word),
    .closing       (closing),
    .match_alive   (match_alive),
    .match_distance(match_distance),
    .match_length  (match_length),
    .bundle_valid  (bundle_valid),
    .bundle_data   (bundle_data),
    .bundle_length (bundle_length),
    .bundle_end    (bundle_end)
  );

  cmp_packer u_packer (
    .clk          (swp_clk),
    .rst_n        (swp_rst_n),
    .bundle_valid (bundle_valid),
    .bundle_data  (bundle_data),
    .bundle_length(bundle_length),
    .bundle_end   (bundle_end),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_last    (line_last)
  );

  // the sweeper sends no word before the clear and starts no snapshot without a free buffer
  word_before_clear : assert property (
    @(posedge swp_clk) disable iff (!swp_rst_n) !word_valid || clear_done
  );

  start_without_buffer : assert property (
    @(posedge swp_clk) disable iff (!swp_rst_n) !snap_start || buffer_free
  );

  cmp_capture u_capture (
    .clk        (swp_clk),
    .rst_n      (swp_rst_n),
    .scan_en    (scan_en),
    .snap_start (snap_start),
    .line_valid (line_valid),
    .line_data  (line_data),
    .line_last  (line_last),
    .axis_tready(axis_tready),
    .buffer_free(buffer_free),
    .buffer_busy(buffer_busy),
    .axis_tdata (axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast (axis_tlast)
  );

endmodule
