module lane_crc32
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 restart,
  input  logic                 advance,
  input  logic                 load,
  input  logic [WORD_BITS-1:0] load_word,
  input  logic [WORD_BITS-1:0] shift_word,
  output logic [31:0]          crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // reflected crc-32 over one word, bit 0 first
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [WORD_BITS-1:0] data);
    logic [31:0] result = state;
    for (int i = 0; i < WORD_BITS; i++) begin
      result = (result >> 1) ^ (POLYNOMIAL & {32{result[0] ^ data[i]}});
    end
    return result;
  endfunction

  // the step is linear, and the share of each word is taken a cycle early as
  // the word enters the head of the chain, leaving only the old crc in the loop.
  // each source word has its own tree to keep rb_load off the xor trees
  logic [31:0] word_term;

  always_ff @(posedge clk) begin
    if (load) begin
      word_term <= crc_step('0, load_word);
    end else if (advance) begin
      word_term <= crc_step('0, shift_word);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      crc <= '1;
    end else if (advance) begin
      crc <= crc_step(crc, '0) ^ word_term;
    end
  end

endmodule
