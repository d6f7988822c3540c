module sce_sweeper
  import sce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [7:0]       cfg_rdata,

  output logic [LANES-1:0] lane_load,
  output logic [LANES-1:0] lane_start,
  input  logic [LANES-1:0] lanes_ready,
  input  logic             east_valid,
  input  logic             east_last,
  input  logic [63:0]      east_data,

  input  logic             clear_done,
  input  logic             buffer_free,
  input  logic [1:0]       buffer_busy,
  output logic             snap_start,
  output logic             word_valid,
  output logic [63:0]      word_data,
  output logic             word_last
);

  // Drain order is by position p: lanes 3, 7, 2, 6, 1, 5, 0, 4. The pair
  // p/2 sits in column 3 - p/2.
  function automatic logic [2:0] lane_at(input logic [2:0] position);
    return {position[0], 2'd3 - position[2:1]};
  endfunction

  function automatic logic [2:0] first_position(input logic [7:0] pending);
    logic [2:0] position;
    position = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (pending[p]) begin
        position = 3'(p);
      end
    end
    return position;
  endfunction

  function automatic logic [1:0] first_pair(input logic [7:0] pending);
    logic [1:0] pair;
    pair = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (pending[2*k] || pending[2*k+1]) begin
        pair = 2'(k);
      end
    end
    return pair;
  endfunction

  // Cycles from a lane_start register to the lane's first word at the
  // compressor: one spine register per column each way, the lane's own
  // start and output registers, and the stream register.
  function automatic logic [3:0] latency(input logic [1:0] pair);
    return 4'd5 + {1'b0, pair, 1'b0};
  endfunction

  // engine registers
  logic [LANES-1:0] lane_enable;
  logic [15:0]      sweep_timeout;
  logic [31:0]      snapshot_count;
  logic [8:0]       drain_max;

  sce_sweep_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .lane_enable   (lane_enable),
    .sweep_timeout (sweep_timeout),
    .clear_done    (clear_done),
    .buffer_busy   (buffer_busy),
    .lanes_ready   (lanes_ready),
    .snapshot_count(snapshot_count),
    .drain_max     (drain_max)
  );

  // start condition
  // The lane condition is registered to keep the ready pins off the paths
  // into the snapshot registers. The loaded lanes are taken from the same
  // registered view.
  logic             busy;
  logic [LANES-1:0] ready_enabled;
  logic [LANES-1:0] ready_enabled_q;
  logic             any_ready;
  logic             all_ready;
  logic             can_start;
  logic             timed_out;
  logic             lanes_due;
  logic             start_now;
  logic [15:0]      wait_count;
  logic             wait_running;

  assign ready_enabled = lanes_ready & lane_enable;
  assign any_ready = |ready_enabled;
  assign all_ready = ready_enabled == lane_enable;
  assign can_start = !busy && clear_done && buffer_free;
  assign timed_out = sweep_timeout != 16'd0 && wait_count >= sweep_timeout;
  assign start_now = can_start && lanes_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_enabled_q <= '0;
      lanes_due <= 1'b0;
    end else begin
      ready_enabled_q <= ready_enabled;
      lanes_due <= any_ready && (all_ready || timed_out);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 16'd0;
      wait_running <= 1'b0;
    end else if (start_now || !any_ready) begin
      wait_count <= 16'd0;
      wait_running <= 1'b0;
    end else if (wait_running || can_start) begin
      wait_running <= 1'b1;
      if (wait_count != 16'hFFFF) begin
        wait_count <= wait_count + 16'd1;
      end
    end
  end

  // lane timetable
  logic [7:0] issue_pending;
  logic [4:0] issue_wait;
  logic       fire;
  logic [2:0] fire_position;
  logic [7:0] pending_after;
  logic [1:0] next_pair;
  logic [4:0] next_wait;
  logic [7:0] loaded_positions;

  for (genvar p = 0; p < 8; p++) begin : drain_slot
    assign loaded_positions[p] = ready_enabled_q[lane_at(3'(p))];
  end

  assign fire = busy && issue_pending != 8'd0 && issue_wait == 5'd0;
  assign fire_position = first_position(issue_pending);
  assign pending_after = issue_pending & ~(8'd1 << fire_position);
  assign next_pair = first_pair(pending_after);
  assign next_wait = 5'd24 - 5'(latency(next_pair))
                   + 5'(latency(fire_position[2:1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pending <= 8'd0;
      issue_wait <= 5'd0;
      lane_start <= '0;
    end else begin
      lane_start <= '0;
      if (start_now) begin
        issue_pending <= loaded_positions;
        issue_wait <= 5'd0;
      end else if (fire) begin
        issue_pending <= pending_after;
        issue_wait <= next_wait;
        lane_start[lane_at(fire_position)] <= 1'b1;
      end else if (issue_wait != 5'd0) begin
        issue_wait <= issue_wait - 5'd1;
      end
    end
  end

  // arrival marker
  // A started lane's first word reaches the east collector stage
  // latency - 1 cycles after its lane_start register. The marker expires
  // one cycle earlier so the header can go in ahead of it.
  logic       marker_armed;
  logic [3:0] marker_wait;
  logic [2:0] marker_lane;
  logic       marker_final;
  logic       expiry;

  assign expiry = marker_armed && marker_wait == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_armed <= 1'b0;
      marker_wait <= 4'd0;
      marker_lane <= 3'd0;
      marker_final <= 1'b0;
    end else if (fire) begin
      marker_armed <= 1'b1;
      marker_wait <= latency(fire_position[2:1]) - 4'd2;
      marker_lane <= lane_at(fire_position);
      marker_final <= pending_after == 8'd0;
    end else if (expiry) begin
      marker_armed <= 1'b0;
    end else if (marker_armed) begin
      marker_wait <= marker_wait - 4'd1;
    end
  end

  // lane slot at the east stage
  logic       slot_active;
  logic [2:0] slot_lane;
  logic [4:0] slot_word;
  logic       slot_good;
  logic       slot_final;
  logic       word_ok;
  logic       slot_end;
  logic       delivered_now;
  logic [15:0] strobe_number;

  assign word_ok = east_valid && east_last == (slot_word == 5'd24);
  assign slot_end = slot_active && slot_word == 5'd24;
  assign delivered_now = slot_end && slot_good && word_ok;
  assign strobe_number = east_data[47:32] + east_data[63:48];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_lane <= 3'd0;
      slot_word <= 5'd0;
      slot_good <= 1'b0;
      slot_final <= 1'b0;
    end else if (expiry) begin
      slot_active <= 1'b1;
      slot_lane <= marker_lane;
      slot_word <= 5'd0;
      slot_good <= 1'b1;
      slot_final <= marker_final;
    end else if (slot_active) begin
      slot_word <= slot_word + 5'd1;
      slot_good <= slot_good && word_ok;
      if (slot_end) begin
        slot_active <= 1'b0;
      end
    end
  end

  // snapshot bookkeeping
  logic             header_pending;
  logic             closing_pending;
  logic [LANES-1:0] loaded;
  logic             first_snapshot;
  logic [15:0]      snapshot_number;
  logic [LANES-1:0] delivered;
  logic             disagree;
  logic             have_first;
  logic [15:0]      first_strobe;
  logic             tag_valid;
  logic [15:0]      tag_strobe;
  logic             tag_differs;
  logic [15:0]      closing_strobe;
  logic             closing_disagree;
  logic [8:0]       drain_count;
  logic [8:0]       drain_cycles;

  assign drain_cycles = drain_count + 9'd1;
  assign tag_differs = have_first && tag_strobe != first_strobe;

  // The last lane's tag is compared in the cycle that forms the closing
  // word, so the closing word takes the comparison directly.
  assign closing_strobe = (tag_valid && !have_first) ? tag_strobe : first_strobe;
  assign closing_disagree = disagree || (tag_valid && tag_differs);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      snap_start <= 1'b0;
      lane_load <= '0;
      header_pending <= 1'b0;
      closing_pending <= 1'b0;
      loaded <= '0;
      first_snapshot <= 1'b0;
      snapshot_number <= 16'd0;
      snapshot_count <= 32'd0;
      delivered <= '0;
      disagree <= 1'b0;
      have_first <= 1'b0;
      first_strobe <= 16'd0;
      tag_valid <= 1'b0;
      tag_strobe <= 16'd0;
      drain_count <= 9'd0;
      drain_max <= 9'd0;
    end else begin
      snap_start <= start_now;
      lane_load <= start_now ? ready_enabled_q : '0;
      if (busy) begin
        drain_count <= drain_count + 9'd1;
      end

      if (start_now) begin
        busy <= 1'b1;
        header_pending <= 1'b1;
        loaded <= ready_enabled_q;
        first_snapshot <= snapshot_count == 32'd0;
        snapshot_number <= snapshot_count[15:0];
        snapshot_count <= snapshot_count + 32'd1;
        delivered <= '0;
        disagree <= 1'b0;
        have_first <= 1'b0;
        first_strobe <= 16'd0;
        drain_count <= 9'd0;
      end

      if (expiry) begin
        header_pending <= 1'b0;
      end

      if (delivered_now) begin
        delivered[slot_lane] <= 1'b1;
      end

      // strobe numbers, compared one cycle after the tag word
      tag_valid <= delivered_now;
      if (slot_end) begin
        tag_strobe <= strobe_number;
      end
      if (tag_valid) begin
        have_first <= 1'b1;
        if (!have_first) begin
          first_strobe <= tag_strobe;
        end
        if (tag_differs) begin
          disagree <= 1'b1;
        end
      end

      if (slot_end && slot_final) begin
        closing_pending <= 1'b1;
      end

      if (closing_pending) begin
        closing_pending <= 1'b0;
        busy <= 1'b0;
        if (drain_cycles > drain_max) begin
          drain_max <= drain_cycles;
        end
      end
    end
  end

  // stream register
  logic [63:0] header_word;
  logic [63:0] closing_word;

  assign header_word = {32'd0, snapshot_number, 7'd0, first_snapshot, loaded};
  assign closing_word = {32'd0, closing_strobe, 7'd0, closing_disagree, delivered};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_data <= 64'd0;
    end else if (expiry && header_pending) begin
      word_valid <= 1'b1;
      word_last <= 1'b0;
      word_data <= header_word;
    end else if (closing_pending) begin
      word_valid <= 1'b1;
      word_last <= 1'b1;
      word_data <= closing_word;
    end else if (slot_active) begin
      word_valid <= east_valid;
      word_last <= 1'b0;
      word_data <= east_data;
    end else begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_data <= 64'd0;
    end
  end

endmodule
