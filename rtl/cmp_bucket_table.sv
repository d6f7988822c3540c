module cmp_bucket_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [8:0]      in_hash,
  input  logic [9:0]      in_position,
  output logic            clear_done,
  output logic            out_valid,
  output logic [9:0]      out_position,
  output logic [3:0]      out_entry_valid,
  output logic [3:0][9:0] out_entry_position
);

  // entry e of a row: position in bits 11e+9:11e, valid in bit 11e+10
  localparam int ROW_BITS = 44;

  logic            valid_s2;
  logic            valid_s3;
  logic [8:0]      hash_s2;
  logic [8:0]      hash_s3;
  logic [9:0]      position_s2;
  logic [9:0]      position_s3;
  logic            bypass_newest_s2;
  logic            bypass_newest_s3;
  logic            bypass_older_s2;
  logic            bypass_older_s3;

  logic            clear_active_q;
  logic [6:0]      clear_row_q;
  logic            clear_done_q;

  logic [3:0]          read_enable_q;
  logic [6:0]          read_address_q;
  logic [3:0]          write_enable_q;
  logic [6:0]          write_address_q;
  logic [ROW_BITS-1:0] write_row_q;
  logic [ROW_BITS-1:0] written_row_q;

  logic [63:0]         bank_data [4];
  logic [ROW_BITS-1:0] stored_row;
  logic [ROW_BITS-1:0] current_row;
  logic [ROW_BITS-1:0] next_row;

  // pending updates
  // The row of the word one slot ahead is still in the write registers, and the
  // row of the word two slots ahead is written at the edge that reads this one.
  logic bypass_newest_s1;
  logic bypass_older_s1;

  assign bypass_newest_s1 = valid_s2 && hash_s2 == in_hash;
  assign bypass_older_s1 = valid_s3 && hash_s3 == in_hash;

  // read registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= '0;
    end else if (in_valid && !bypass_newest_s1 && !bypass_older_s1) begin
      read_enable_q <= 4'b0001 << in_hash[8:7];
    end else begin
      read_enable_q <= '0;
    end
    read_address_q <= in_hash[6:0];
  end

  // stage pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_s2 <= in_valid;
      valid_s3 <= valid_s2;
      out_valid <= valid_s3;
    end
    hash_s2 <= in_hash;
    hash_s3 <= hash_s2;
    position_s2 <= in_position;
    position_s3 <= position_s2;
    bypass_newest_s2 <= bypass_newest_s1;
    bypass_newest_s3 <= bypass_newest_s2;
    bypass_older_s2 <= bypass_older_s1;
    bypass_older_s3 <= bypass_older_s2;
  end

  // row update
  assign stored_row = bank_data[hash_s3[8:7]][ROW_BITS-1:0];

  always_comb begin
    if (bypass_newest_s3) begin
      current_row = write_row_q;
    end else if (bypass_older_s3) begin
      current_row = written_row_q;
    end else begin
      current_row = stored_row;
    end
  end

  assign next_row = {current_row[32:0], 1'b1, position_s3};

  // clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_row_q <= '0;
      clear_done_q <= 1'b0;
    end else begin
      if (clear_active_q) begin
        clear_row_q <= clear_row_q + 7'd1;
      end
      if (clear_row_q == 7'd127) begin
        clear_active_q <= 1'b0;
      end
      clear_done_q <= !clear_active_q;
    end
  end

  assign clear_done = clear_done_q;

  // write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= '0;
    end else if (clear_active_q) begin
      write_enable_q <= 4'b1111;
    end else if (valid_s3) begin
      write_enable_q <= 4'b0001 << hash_s3[8:7];
    end else begin
      write_enable_q <= '0;
    end
    write_address_q <= clear_active_q ? clear_row_q : hash_s3[6:0];
    write_row_q <= clear_active_q ? '0 : next_row;
    written_row_q <= write_row_q;
  end

  // candidates
  always_ff @(posedge clk) begin
    out_position <= position_s3;
    for (int entry = 0; entry < 4; entry++) begin
      out_entry_valid[entry] <= current_row[11*entry+10];
      out_entry_position[entry] <= current_row[11*entry +: 10];
    end
  end

  // banks
  sram_1r1w_128x64 u_bucket_bank_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[0]),
    .read_address (read_address_q),
    .read_data    (bank_data[0]),
    .write_enable (write_enable_q[0]),
    .write_address(write_address_q),
    .write_data   ({20'b0, write_row_q})
  );

  sram_1r1w_128x64 u_bucket_bank_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[1]),
    .read_address (read_address_q),
    .read_data    (bank_data[1]),
    .write_enable (write_enable_q[1]),
    .write_address(write_address_q),
    .write_data   ({20'b0, write_row_q})
  );

  sram_1r1w_128x64 u_bucket_bank_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[2]),
    .read_address (read_address_q),
    .read_data    (bank_data[2]),
    .write_enable (write_enable_q[2]),
    .write_address(write_address_q),
    .write_data   ({20'b0, write_row_q})
  );

  sram_1r1w_128x64 u_bucket_bank_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable_q[3]),
    .read_address (read_address_q),
    .read_data    (bank_data[3]),
    .write_enable (write_enable_q[3]),
    .write_address(write_address_q),
    .write_data   ({20'b0, write_row_q})
  );

endmodule
