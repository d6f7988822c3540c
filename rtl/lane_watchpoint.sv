module lane_watchpoint
  import sce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [TAP_BITS-1:0]           tap,
  input  logic                          enable,
  input  logic [4:0]                    staged_select,
  input  logic [WORD_BITS-1:0]          staged_value,
  input  logic [WORD_BITS-1:0]          staged_mask,
  output logic                          hit
);

  logic [TAP_WORDS-1:0] select_decoded;
  logic [TAP_WORDS-1:0] active_select;
  logic [WORD_BITS-1:0] active_value;
  logic [WORD_BITS-1:0] active_mask;
  logic [WORD_BITS-1:0] selected;
  logic [WORD_BITS-1:0] word;
  logic                 match;

  // word select, codes past the last word select word 0
  always_comb begin
    select_decoded = '0;
    if (staged_select < 5'(TAP_WORDS)) begin
      select_decoded[staged_select] = 1'b1;
    end else begin
      select_decoded[0] = 1'b1;
    end
  end

  // active settings
  // no reset here, because the lane reset holds the enable low and the staged
  // settings at zero for at least two edges, which copies zeros in
  always_ff @(posedge clk) begin
    if (!enable) begin
      active_select <= select_decoded;
      active_value <= staged_value;
      active_mask <= staged_mask;
    end
  end

  // the select is one-hot to keep the late tap to an and-or tree
  always_comb begin
    selected = '0;
    for (int j = 0; j < TAP_WORDS; j++) begin
      selected = selected | (tap[j*WORD_BITS +: WORD_BITS] & {WORD_BITS{active_select[j]}});
    end
  end

  always_ff @(posedge clk) begin
    word <= selected;
  end

  // masked compare
  assign match = ((word ^ active_value) & active_mask) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= enable && match;
    end
  end

endmodule
