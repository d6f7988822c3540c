module sce_collector_column #(
  parameter int COLUMN = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            load_in,
  input  logic [2*COLUMN+1:0]   start_in,
  input  logic [2*COLUMN+1:0]   ready_in,
  output logic [1:0]            load_q,
  output logic [2*COLUMN+1:0]   start_q,
  output logic [2*COLUMN+1:0]   ready_q,

  input  logic                  north_valid,
  input  logic                  north_last,
  input  logic [63:0]           north_data,
  input  logic                  south_valid,
  input  logic                  south_last,
  input  logic [63:0]           south_data,
  input  logic                  west_valid,
  input  logic                  west_last,
  input  logic [63:0]           west_data,
  output logic                  word_valid,
  output logic                  word_last,
  output logic [63:0]           word_data
);

  // lane control and ready
  // load_in is this column's own pair, straight from the sweeper, so that
  // every column loads its lanes in the same cycle. start_in and ready_in
  // pass one register per column, as the timetable counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= '0;
      start_q <= '0;
      ready_q <= '0;
    end else begin
      load_q <= load_in;
      start_q <= start_in;
      ready_q <= ready_in;
    end
  end

  // readback word
  // The timetable keeps the three sources apart in time, so the valid bits
  // select the word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else if (north_valid) begin
      word_valid <= 1'b1;
      word_last <= north_last;
    end else if (south_valid) begin
      word_valid <= 1'b1;
      word_last <= south_last;
    end else begin
      word_valid <= west_valid;
      word_last <= west_last;
    end
  end

  always_ff @(posedge clk) begin
    if (north_valid) begin
      word_data <= north_data;
    end else if (south_valid) begin
      word_data <= south_data;
    end else begin
      word_data <= west_data;
    end
  end

endmodule
