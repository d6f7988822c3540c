module cmp_match (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic            in_last,
  input  logic [63:0]     in_word,
  input  logic [3:0]      in_equal,
  input  logic [3:0][9:0] in_position,
  input  logic [3:0][9:0] in_next,
  input  logic [3:0][8:0] in_distance,
  output logic            previous_literal,
  output logic            previous_match,
  output logic [63:0]     previous_word,
  output logic            current_literal,
  output logic            current_match,
  output logic [63:0]     current_word,
  output logic            closing,
  output logic [3:0]      match_alive,
  output logic [3:0][8:0] match_distance,
  output logic [7:0]      match_length
);

  localparam logic [7:0] LAST_BEFORE_LIMIT = 8'd254;

  logic            open_q;
  logic [3:0]      alive_q;
  logic [3:0][9:0] expect_q;
  logic [3:0][8:0] distance_q;
  logic [7:0]      length_q;
  logic [63:0]     previous_word_q;

  logic [3:0]      continues;
  logic            continued;
  logic            starts;
  logic            limit;
  logic            ends_previous;
  logic [7:0]      length_next;

  // continuation compares
  always_comb begin
    for (int candidate = 0; candidate < 4; candidate++) begin
      continues[candidate] = 1'b0;
      for (int chain = 0; chain < 4; chain++) begin
        if (alive_q[chain] && expect_q[chain] == in_position[candidate]) begin
          continues[candidate] = in_equal[candidate];
        end
      end
    end
  end

  assign continued = open_q && |continues;
  assign starts = !continued && |in_equal;
  assign limit = continued && length_q == LAST_BEFORE_LIMIT;
  assign ends_previous = open_q && !continued;
  assign length_next = continued ? length_q + 8'd1 : 8'd1;

  // chain state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      alive_q <= '0;
      length_q <= '0;
    end else if (in_valid) begin
      open_q <= (continued && !limit || starts) && !in_last;
      alive_q <= continued ? continues : in_equal;
      length_q <= length_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      expect_q <= in_next;
      distance_q <= in_distance;
      previous_word_q <= in_word;
    end
  end

  // tokens of this word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_literal <= 1'b0;
      previous_match <= 1'b0;
      current_literal <= 1'b0;
      current_match <= 1'b0;
      closing <= 1'b0;
    end else begin
      previous_literal <= in_valid && ends_previous && length_q == 8'd1;
      previous_match <= in_valid && ends_previous && length_q != 8'd1;
      current_literal <= in_valid && !continued && (!starts || in_last);
      current_match <= in_valid && continued && (limit || in_last);
      closing <= in_valid && in_last;
    end
    previous_word <= previous_word_q;
    current_word <= in_word;
    if (ends_previous) begin
      match_alive <= alive_q;
      match_distance <= distance_q;
      match_length <= length_q;
    end else begin
      match_alive <= continues;
      match_distance <= in_distance;
      match_length <= length_next;
    end
  end

endmodule
