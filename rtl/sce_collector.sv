module sce_collector
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [LANES-1:0]     load,
  input  logic [LANES-1:0]     start,
  output logic [LANES-1:0]     ready,

  output logic [LANES-1:0]     rb_load,
  output logic [LANES-1:0]     rb_start,
  input  logic [LANES-1:0]     rb_ready,
  input  logic [LANES-1:0]     rb_valid,
  input  logic [LANES-1:0]     rb_last,
  input  logic [64*LANES-1:0]  rb_data,

  output logic                 east_valid,
  output logic                 east_last,
  output logic [63:0]          east_data
);

  // Column c holds lane c (north) and lane c+4 (south). Control vectors on
  // the spine carry one pair of bits per column, north in the even bit.
  logic [7:0] pair_load;
  logic [7:0] pair_start;
  logic [7:0] pair_ready;

  for (genvar c = 0; c < 4; c++) begin : pair
    assign pair_load[2*c] = load[c];
    assign pair_load[2*c+1] = load[c+4];
    assign pair_start[2*c] = start[c];
    assign pair_start[2*c+1] = start[c+4];
    assign ready[c] = pair_ready[2*c];
    assign ready[c+4] = pair_ready[2*c+1];
  end

  logic [1:0]  load_3;
  logic [7:0]  start_3;
  logic [1:0]  load_2;
  logic [5:0]  start_2;
  logic [5:0]  ready_2;
  logic [1:0]  load_1;
  logic [3:0]  start_1;
  logic [3:0]  ready_1;
  logic [1:0]  load_0;
  logic [1:0]  start_0;
  logic [1:0]  ready_0;
  logic        valid_0;
  logic        last_0;
  logic [63:0] data_0;
  logic        valid_1;
  logic        last_1;
  logic [63:0] data_1;
  logic        valid_2;
  logic        last_2;
  logic [63:0] data_2;

  // east column
  sce_collector_column #(.COLUMN(3)) u_column_3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load_in    (pair_load[7:6]),
    .start_in   (pair_start),
    .ready_in   ({rb_ready[7], rb_ready[3], ready_2}),
    .load_q     (load_3),
    .start_q    (start_3),
    .ready_q    (pair_ready),
    .north_valid(rb_valid[3]),
    .north_last (rb_last[3]),
    .north_data (rb_data[64*3 +: 64]),
    .south_valid(rb_valid[7]),
    .south_last (rb_last[7]),
    .south_data (rb_data[64*7 +: 64]),
    .west_valid (valid_2),
    .west_last  (last_2),
    .west_data  (data_2),
    .word_valid (east_valid),
    .word_last  (east_last),
    .word_data  (east_data)
  );

  sce_collector_column #(.COLUMN(2)) u_column_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load_in    (pair_load[5:4]),
    .start_in   (start_3[5:0]),
    .ready_in   ({rb_ready[6], rb_ready[2], ready_1}),
    .load_q     (load_2),
    .start_q    (start_2),
    .ready_q    (ready_2),
    .north_valid(rb_valid[2]),
    .north_last (rb_last[2]),
    .north_data (rb_data[64*2 +: 64]),
    .south_valid(rb_valid[6]),
    .south_last (rb_last[6]),
    .south_data (rb_data[64*6 +: 64]),
    .west_valid (valid_1),
    .west_last  (last_1),
    .west_data  (data_1),
    .word_valid (valid_2),
    .word_last  (last_2),
    .word_data  (data_2)
  );

  sce_collector_column #(.COLUMN(1)) u_column_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load_in    (pair_load[3:2]),
    .start_in   (start_2[3:0]),
    .ready_in   ({rb_ready[5], rb_ready[1], ready_0}),
    .load_q     (load_1),
    .start_q    (start_1),
    .ready_q    (ready_1),
    .north_valid(rb_valid[1]),
    .north_last (rb_last[1]),
    .north_data (rb_data[64*1 +: 64]),
    .south_valid(rb_valid[5]),
    .south_last (rb_last[5]),
    .south_data (rb_data[64*5 +: 64]),
    .west_valid (valid_0),
    .west_last  (last_0),
    .west_data  (data_0),
    .word_valid (valid_1),
    .word_last  (last_1),
    .word_data  (data_1)
  );

  // west column
  sce_collector_column #(.COLUMN(0)) u_column_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .load_in    (pair_load[1:0]),
    .start_in   (start_1[1:0]),
    .ready_in   ({rb_ready[4], rb_ready[0]}),
    .load_q     (load_0),
    .start_q    (start_0),
    .ready_q    (ready_0),
    .north_valid(rb_valid[0]),
    .north_last (rb_last[0]),
    .north_data (rb_data[64*0 +: 64]),
    .south_valid(rb_valid[4]),
    .south_last (rb_last[4]),
    .south_data (rb_data[64*4 +: 64]),
    .west_valid (1'b0),
    .west_last  (1'b0),
    .west_data  (64'd0),
    .word_valid (valid_0),
    .word_last  (last_0),
    .word_data  (data_0)
  );

  // lane control taps
  // Every lane takes rb_load one register after the sweeper, so all ready
  // enabled lanes are loaded in the same cycle; rb_start is staggered by
  // one register per column, as the timetable counts.
  assign rb_load = {load_3[1], load_2[1], load_1[1], load_0[1],
                    load_3[0], load_2[0], load_1[0], load_0[0]};
  assign rb_start = {start_3[7], start_2[5], start_1[3], start_0[1],
                     start_3[6], start_2[4], start_1[2], start_0[0]};

endmodule
