module cmp_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         snap_start,
  input  logic         line_valid,
  input  logic [127:0] line_data,
  input  logic         line_last,
  input  logic         axis_tready,
  output logic         buffer_free,
  output logic [1:0]   buffer_busy,
  output logic [127:0] axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast
);

  logic            next_buffer_q;
  logic [1:0]      busy_q;
  logic            stream_buffer_q;

  logic            fill_buffer_q;
  logic [7:0]      fill_address_q;
  logic [1:0]      written_q;
  logic [1:0][7:0] final_address_q;

  logic            drain_buffer_q;
  logic [7:0]      drain_address_q;
  logic            held_q;
  logic            held_buffer_q;
  logic [7:0]      held_address_q;
  logic            held_last_q;

  logic [1:0]      enable_q;
  logic [1:0]      write_enable_q;
  logic [1:0][7:0] address_q;
  logic [127:0]    write_data_q;
  logic [127:0]    read_data [2];

  logic            tvalid_q;
  logic            tlast_q;
  logic [127:0]    tdata_q;

  typedef struct packed {
    logic       take;
    logic       finished;
    logic       lost;
    logic       issue;
    logic [7:0] resume_address;
    logic [7:0] next_address;
  } drain_step_t;

  logic            reading_q;
  drain_step_t     step_ready;
  drain_step_t     step_waiting;
  drain_step_t     step;
  logic [1:0]      write_now;
  logic [1:0]      read_now;

  // snapshot ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_buffer_q <= 1'b0;
      stream_buffer_q <= 1'b0;
      busy_q <= '0;
    end else begin
      if (tvalid_q && tlast_q && axis_tready) begin
        busy_q[stream_buffer_q] <= 1'b0;
        stream_buffer_q <= !stream_buffer_q;
      end
      if (snap_start) begin
        busy_q[next_buffer_q] <= 1'b1;
        next_buffer_q <= !next_buffer_q;
      end
    end
  end

  assign buffer_free = !busy_q[next_buffer_q];
  assign buffer_busy = busy_q;

  // filling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer_q <= 1'b0;
      fill_address_q <= '0;
      written_q <= '0;
    end else begin
      if (step.finished) begin
        written_q[drain_buffer_q] <= 1'b0;
      end
      if (line_valid && line_last) begin
        written_q[fill_buffer_q] <= 1'b1;
        final_address_q[fill_buffer_q] <= fill_address_q;
        fill_buffer_q <= !fill_buffer_q;
        fill_address_q <= '0;
      end else if (line_valid) begin
        fill_address_q <= fill_address_q + 8'd1;
      end
    end
  end

  // draining
  // Reads run one line ahead of the output register and assume that tready
  // stays as it is. A read that lands on a line still held at the macro output
  // loses that line, so the drain address steps back to it and reads it again.

  function automatic drain_step_t drain_step(input logic ready);
    logic output_free;
    logic held_next;
    logic tvalid_next;
    drain_step_t result;
    output_free = !tvalid_q || ready;
    result.take = held_q && output_free;
    result.finished = result.take && held_last_q;
    result.lost = reading_q && held_q && !result.take;
    held_next = reading_q && !result.lost || held_q && !result.take;
    tvalid_next = result.take || tvalid_q && !ready;
    result.resume_address = result.lost ? held_address_q : drain_address_q;
    result.next_address = result.lost ? held_address_q + 8'd1 : drain_address_q + 8'd1;
    result.issue = written_q[drain_buffer_q] && !result.finished
                && (result.lost || drain_address_q <= final_address_q[drain_buffer_q])
                && !(held_next && tvalid_next && !ready);
    return result;
  endfunction

  // tready arrives late, so both outcomes are built and it selects between them
  assign step_ready = drain_step(1'b1);
  assign step_waiting = drain_step(1'b0);
  assign step = axis_tready ? step_ready : step_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_buffer_q <= 1'b0;
      drain_address_q <= '0;
      reading_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      reading_q <= step.issue;

      if (step.finished) begin
        drain_buffer_q <= !drain_buffer_q;
        drain_address_q <= '0;
      end else if (step.issue) begin
        drain_address_q <= step.next_address;
      end else begin
        drain_address_q <= step.resume_address;
      end

      if (step.lost) begin
        held_q <= 1'b0;
      end else if (reading_q) begin
        held_q <= 1'b1;
      end else if (step.take) begin
        held_q <= 1'b0;
      end
    end

    if (reading_q) begin
      held_buffer_q <= drain_buffer_q;
      held_address_q <= address_q[drain_buffer_q];
      held_last_q <= address_q[drain_buffer_q] == final_address_q[drain_buffer_q];
    end
  end

  // macro registers
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      write_now[buffer] = line_valid && fill_buffer_q == 1'(buffer);
      read_now[buffer] = step.issue && drain_buffer_q == 1'(buffer);
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (!rst_n) begin
        enable_q[buffer] <= 1'b0;
        write_enable_q[buffer] <= 1'b0;
      end else begin
        enable_q[buffer] <= write_now[buffer] || read_now[buffer];
        write_enable_q[buffer] <= write_now[buffer];
      end
      address_q[buffer] <= write_now[buffer] ? fill_address_q : step.resume_address;
    end
    write_data_q <= line_data;
  end

  // stream output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
    end else if (step.take) begin
      tvalid_q <= 1'b1;
      tlast_q <= held_last_q;
    end else if (axis_tready) begin
      tvalid_q <= 1'b0;
    end
    if (step.take) begin
      tdata_q <= read_data[held_buffer_q];
    end
  end

  assign axis_tdata = tdata_q;
  assign axis_tvalid = tvalid_q;
  assign axis_tlast = tlast_q;

  sram_1rw_256x128 u_capture_buffer_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (enable_q[0]),
    .write_enable(write_enable_q[0]),
    .address     (address_q[0]),
    .write_data  (write_data_q),
    .read_data   (read_data[0])
  );

  sram_1rw_256x128 u_capture_buffer_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (enable_q[1]),
    .write_enable(write_enable_q[1]),
    .address     (address_q[1]),
    .write_data  (write_data_q),
    .read_data   (read_data[1])
  );

  read_meets_write : assert property (
    @(posedge clk) disable iff (!rst_n) !(|(write_now & read_now))
  );

endmodule
