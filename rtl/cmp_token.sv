module cmp_token (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            previous_literal,
  input  logic            previous_match,
  input  logic [63:0]     previous_word,
  input  logic            current_literal,
  input  logic            current_match,
  input  logic [63:0]     current_word,
  input  logic            closing,
  input  logic [3:0]      match_alive,
  input  logic [3:0][8:0] match_distance,
  input  logic [7:0]      match_length,
  output logic            bundle_valid,
  output logic [147:0]    bundle_data,
  output logic [7:0]      bundle_length,
  output logic            bundle_end
);

  localparam int LITERAL_BITS = 65;
  localparam int SHORT_BITS = 18;

  logic [3:0][8:0]         live_distance;
  logic [1:0][8:0]         lower_pair;
  logic [8:0]              shortest;
  logic [SHORT_BITS-1:0]   match_token;
  logic [LITERAL_BITS-1:0] previous_token;
  logic [LITERAL_BITS-1:0] current_token;
  logic [7:0]              previous_length;
  logic [7:0]              current_length;
  logic [7:0]              tokens_length;
  logic [147:0]            current_placed;
  logic [147:0]            end_placed;

  // shortest live distance
  always_comb begin
    for (int chain = 0; chain < 4; chain++) begin
      live_distance[chain] = match_alive[chain] ? match_distance[chain] : '1;
    end
    lower_pair[0] = live_distance[1] < live_distance[0] ? live_distance[1] : live_distance[0];
    lower_pair[1] = live_distance[3] < live_distance[2] ? live_distance[3] : live_distance[2];
    shortest = lower_pair[1] < lower_pair[0] ? lower_pair[1] : lower_pair[0];
  end

  assign match_token = {match_length, shortest, 1'b1};

  // token fields
  always_comb begin
    if (previous_literal) begin
      previous_token = {previous_word, 1'b0};
      previous_length = 8'(LITERAL_BITS);
    end else if (previous_match) begin
      previous_token = LITERAL_BITS'(match_token);
      previous_length = 8'(SHORT_BITS);
    end else begin
      previous_token = '0;
      previous_length = '0;
    end

    if (current_literal) begin
      current_token = {current_word, 1'b0};
      current_length = 8'(LITERAL_BITS);
    end else if (current_match) begin
      current_token = LITERAL_BITS'(match_token);
      current_length = 8'(SHORT_BITS);
    end else begin
      current_token = '0;
      current_length = '0;
    end
  end

  assign tokens_length = previous_length + current_length;

  // The first token is 0, 18 or 65 bits and the pair 0, 18, 65, 83 or 130, so
  // each offset is a small mux rather than a shifter.
  always_comb begin
    if (previous_literal) begin
      current_placed = 148'(current_token) << LITERAL_BITS;
    end else if (previous_match) begin
      current_placed = 148'(current_token) << SHORT_BITS;
    end else begin
      current_placed = 148'(current_token);
    end

    case (tokens_length)
      8'd18:   end_placed = 148'(1) << 18;
      8'd65:   end_placed = 148'(1) << 65;
      8'd83:   end_placed = 148'(1) << 83;
      8'd130:  end_placed = 148'(1) << 130;
      default: end_placed = 148'(1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_valid <= 1'b0;
      bundle_end <= 1'b0;
    end else begin
      bundle_valid <= previous_literal || previous_match || current_literal || current_match || closing;
      bundle_end <= closing;
    end
    bundle_data <= 148'(previous_token) | current_placed | (closing ? end_placed : '0);
    bundle_length <= tokens_length + (closing ? 8'(SHORT_BITS) : 8'd0);
  end

endmodule
