module cmp_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bundle_valid,
  input  logic [147:0] bundle_data,
  input  logic [7:0]   bundle_length,
  input  logic         bundle_end,
  output logic         line_valid,
  output logic [127:0] line_data,
  output logic         line_last
);

  // Three lines are enough: a snapshot end can leave 384 bits after rounding,
  // and the word after it opens no match, so it adds at most 83 bits.
  localparam int STORE_BITS = 384;

  logic [STORE_BITS-1:0] store_q;
  logic [8:0]            fill_q;
  logic [2:0]            last_q;

  logic [STORE_BITS-1:0] kept;
  logic [8:0]            kept_fill;
  logic [2:0]            kept_last;
  logic [STORE_BITS-1:0] placed;
  logic [9:0]            raw_fill;
  logic [8:0]            rounded_fill;
  logic [1:0]            end_slot;

  assign line_valid = fill_q >= 9'd128;
  assign line_data = store_q[127:0];
  assign line_last = last_q[0];

  // drop the line sent this cycle
  always_comb begin
    if (line_valid) begin
      kept = {128'b0, store_q[STORE_BITS-1:128]};
      kept_fill = fill_q - 9'd128;
      kept_last = {1'b0, last_q[2:1]};
    end else begin
      kept = store_q;
      kept_fill = fill_q;
      kept_last = last_q;
    end
  end

  // append the tokens
  assign placed = STORE_BITS'(bundle_data) << kept_fill;
  assign raw_fill = 10'(kept_fill) + 10'(bundle_length);
  assign rounded_fill = 9'((raw_fill + 10'd127) & 10'h180);
  assign end_slot = 2'((raw_fill - 10'd1) >> 7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
      last_q <= '0;
    end else if (bundle_valid && bundle_end) begin
      fill_q <= rounded_fill;
      last_q <= kept_last | (3'b001 << end_slot);
    end else if (bundle_valid) begin
      fill_q <= raw_fill[8:0];
      last_q <= kept_last;
    end else begin
      fill_q <= kept_fill;
      last_q <= kept_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_q <= '0;
    end else if (bundle_valid) begin
      store_q <= kept | placed;
    end else begin
      store_q <= kept;
    end
  end

  store_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) !bundle_valid || raw_fill <= 10'(STORE_BITS)
  );

endmodule
