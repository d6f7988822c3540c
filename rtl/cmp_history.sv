module cmp_history (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            write_valid,
  input  logic [8:0]      write_position,
  input  logic [63:0]     write_word,
  input  logic            read_valid,
  input  logic [9:0]      read_position,
  input  logic [3:0]      candidate_valid,
  input  logic [3:0][9:0] candidate_position,
  input  logic [63:0]     compare_word,
  output logic [3:0]      equal,
  output logic [3:0][9:0] chain_position,
  output logic [3:0][9:0] chain_next,
  output logic [3:0][8:0] chain_distance
);

  // the specification's distance window
  localparam int MAX_DISTANCE = 508;

  logic [3:0][63:0] write_word_q;
  logic [3:0][6:0]  write_address_q;
  logic [3:0][3:0]  write_enable_q;
  logic [3:0][6:0]  read_address_q;
  logic [3:0][3:0]  read_enable_q;

  logic [3:0][9:0]  distance;
  logic [3:0]       usable;

  logic [3:0]       usable_s5;
  logic [3:0]       usable_s6;
  logic [3:0][1:0]  bank_s5;
  logic [3:0][1:0]  bank_s6;
  logic [3:0][8:0]  distance_s5;
  logic [3:0][8:0]  distance_s6;
  logic [3:0][9:0]  position_s5;
  logic [3:0][9:0]  position_s6;

  logic [63:0]      read_data [4][4];
  logic [3:0][63:0] copy_data;

  // write registers, one set for each copy
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      if (!rst_n) begin
        write_enable_q[copy] <= '0;
      end else if (write_valid) begin
        write_enable_q[copy] <= 4'b0001 << write_position[8:7];
      end else begin
        write_enable_q[copy] <= '0;
      end
      write_address_q[copy] <= write_position[6:0];
      write_word_q[copy] <= write_word;
    end
  end

  // candidate window
  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      distance[copy] = read_position - candidate_position[copy];
      usable[copy] = candidate_valid[copy] && distance[copy] != 10'd0 && distance[copy] <= 10'(MAX_DISTANCE);
    end
  end

  // read registers
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      if (!rst_n) begin
        read_enable_q[copy] <= '0;
      end else if (read_valid && usable[copy]) begin
        read_enable_q[copy] <= 4'b0001 << candidate_position[copy][8:7];
      end else begin
        read_enable_q[copy] <= '0;
      end
      read_address_q[copy] <= candidate_position[copy][6:0];
    end
  end

  // stages 5 and 6
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      usable_s5[copy] <= usable[copy];
      bank_s5[copy] <= candidate_position[copy][8:7];
      distance_s5[copy] <= distance[copy][8:0];
      position_s5[copy] <= candidate_position[copy];
      usable_s6[copy] <= usable_s5[copy];
      bank_s6[copy] <= bank_s5[copy];
      distance_s6[copy] <= distance_s5[copy];
      position_s6[copy] <= position_s5[copy];
    end
  end

  // word compare
  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      copy_data[copy] = read_data[copy][bank_s6[copy]];
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      equal[copy] <= usable_s6[copy] && copy_data[copy] == compare_word;
      chain_position[copy] <= position_s6[copy];
      chain_next[copy] <= position_s6[copy] + 10'd1;
      chain_distance[copy] <= distance_s6[copy];
    end
  end

  // copy c serves candidate c
  sram_1r1w_128x64 u_history_copy_0_bank_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[0][0]),
    .read_address (read_address_q[0]),
    .read_data    (read_data[0][0]),
    .write_enable (write_enable_q[0][0]),
    .write_address(write_address_q[0]),
    .write_data   (write_word_q[0])
  );

  sram_1r1w_128x64 u_history_copy_0_bank_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[0][1]),
    .read_address (read_address_q[0]),
    .read_data    (read_data[0][1]),
    .write_enable (write_enable_q[0][1]),
    .write_address(write_address_q[0]),
    .write_data   (write_word_q[0])
  );

  sram_1r1w_128x64 u_history_copy_0_bank_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[0][2]),
    .read_address (read_address_q[0]),
    .read_data    (read_data[0][2]),
    .write_enable (write_enable_q[0][2]),
    .write_address(write_address_q[0]),
    .write_data   (write_word_q[0])
  );

  sram_1r1w_128x64 u_history_copy_0_bank_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[0][3]),
    .read_address (read_address_q[0]),
    .read_data    (read_data[0][3]),
    .write_enable (write_enable_q[0][3]),
    .write_address(write_address_q[0]),
    .write_data   (write_word_q[0])
  );

  sram_1r1w_128x64 u_history_copy_1_bank_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[1][0]),
    .read_address (read_address_q[1]),
    .read_data    (read_data[1][0]),
    .write_enable (write_enable_q[1][0]),
    .write_address(write_address_q[1]),
    .write_data   (write_word_q[1])
  );

  sram_1r1w_128x64 u_history_copy_1_bank_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[1][1]),
    .read_address (read_address_q[1]),
    .read_data    (read_data[1][1]),
    .write_enable (write_enable_q[1][1]),
    .write_address(write_address_q[1]),
    .write_data   (write_word_q[1])
  );

  sram_1r1w_128x64 u_history_copy_1_bank_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[1][2]),
    .read_address (read_address_q[1]),
    .read_data    (read_data[1][2]),
    .write_enable (write_enable_q[1][2]),
    .write_address(write_address_q[1]),
    .write_data   (write_word_q[1])
  );

  sram_1r1w_128x64 u_history_copy_1_bank_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[1][3]),
    .read_address (read_address_q[1]),
    .read_data    (read_data[1][3]),
    .write_enable (write_enable_q[1][3]),
    .write_address(write_address_q[1]),
    .write_data   (write_word_q[1])
  );

  sram_1r1w_128x64 u_history_copy_2_bank_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[2][0]),
    .read_address (read_address_q[2]),
    .read_data    (read_data[2][0]),
    .write_enable (write_enable_q[2][0]),
    .write_address(write_address_q[2]),
    .write_data   (write_word_q[2])
  );

  sram_1r1w_128x64 u_history_copy_2_bank_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[2][1]),
    .read_address (read_address_q[2]),
    .read_data    (read_data[2][1]),
    .write_enable (write_enable_q[2][1]),
    .write_address(write_address_q[2]),
    .write_data   (write_word_q[2])
  );

  sram_1r1w_128x64 u_history_copy_2_bank_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[2][2]),
    .read_address (read_address_q[2]),
    .read_data    (read_data[2][2]),
    .write_enable (write_enable_q[2][2]),
    .write_address(write_address_q[2]),
    .write_data   (write_word_q[2])
  );

  sram_1r1w_128x64 u_history_copy_2_bank_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[2][3]),
    .read_address (read_address_q[2]),
    .read_data    (read_data[2][3]),
    .write_enable (write_enable_q[2][3]),
    .write_address(write_address_q[2]),
    .write_data   (write_word_q[2])
  );

  sram_1r1w_128x64 u_history_copy_3_bank_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[3][0]),
    .read_address (read_address_q[3]),
    .read_data    (read_data[3][0]),
    .write_enable (write_enable_q[3][0]),
    .write_address(write_address_q[3]),
    .write_data   (write_word_q[3])
  );

  sram_1r1w_128x64 u_history_copy_3_bank_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[3][1]),
    .read_address (read_address_q[3]),
    .read_data    (read_data[3][1]),
    .write_enable (write_enable_q[3][1]),
    .write_address(write_address_q[3]),
    .write_data   (write_word_q[3])
  );

  sram_1r1w_128x64 u_history_copy_3_bank_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[3][2]),
    .read_address (read_address_q[3]),
    .read_data    (read_data[3][2]),
    .write_enable (write_enable_q[3][2]),
    .write_address(write_address_q[3]),
    .write_data   (write_word_q[3])
  );

  sram_1r1w_128x64 u_history_copy_3_bank_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[3][3]),
    .read_address (read_address_q[3]),
    .read_data    (read_data[3][3]),
    .write_enable (write_enable_q[3][3]),
    .write_address(write_address_q[3]),
    .write_data   (write_word_q[3])
  );

endmodule
