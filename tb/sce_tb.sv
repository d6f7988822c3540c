module sce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sce_ref_pkg::*;

  localparam int W = sce_pkg::WATCHPOINTS;
  localparam int RING = 1024;
  localparam int MAX_MISSES = 10;
  localparam real LANE_PERIOD = 1.25;
  localparam real XBAR_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_FAST_PERIOD = 2.5;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int RACE_DELAY = 55;

  // drive delays after the clock edge, inside the port budgets
  localparam real TAP_DELAY = 0.45;
  localparam real XBAR_DELAY = 0.3;
  localparam real AXIS_DELAY = 0.3;

  // tap styles
  localparam int TAP_HOLD = 0;
  localparam int TAP_DRIFT = 1;
  localparam int TAP_WATCH = 2;
  localparam int TAP_RACE = 3;

  // ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_BURST = 4;
  localparam int READY_SLOW = 5;

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] LANE_ENABLE = 12'h004;
  localparam bit [11:0] SWEEP_TIMEOUT = 12'h008;
  localparam bit [11:0] STATUS = 12'h00C;
  localparam bit [11:0] SNAPSHOT_COUNT = 12'h010;
  localparam bit [11:0] DRAIN_MAX = 12'h014;
  localparam bit [7:0] LANE_STATUS = 8'h00;
  localparam bit [7:0] CAPTURE_COUNT = 8'h04;
  localparam bit [7:0] OVERRUN_COUNT = 8'h08;
  localparam bit [7:0] WP_ENABLE = 8'h0C;
  localparam bit [7:0] WP_SELECT = 8'h20;
  localparam bit [7:0] WP_VALUE_LO = 8'h24;
  localparam bit [7:0] WP_VALUE_HI = 8'h28;
  localparam bit [7:0] WP_MASK_LO = 8'h2C;
  localparam bit [7:0] WP_MASK_HI = 8'h30;

  // ports
  logic           lane_clk [LANES];
  logic           lane_rst_n [LANES];
  tap_t           tap [LANES];
  logic           strobe [LANES];
  logic [W-1:0]   wp_hit [LANES];
  logic           swp_clk;
  logic           swp_rst_n;
  logic [127:0]   axis_tdata;
  logic           axis_tvalid;
  logic           axis_tready;
  logic           axis_tlast;
  logic           apb_clk;
  logic           apb_rst_n;
  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [11:0]    apb_paddr;
  logic [31:0]    apb_pwdata;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           xbar_clk;
  logic           xbar_rst_n;
  logic [255:0]   xbar_in;
  logic [255:0]   xbar_out;
  logic           scan_clk;
  logic           scan_mode;
  logic           scan_en;
  logic [19:0]    scan_in;
  logic [19:0]    scan_out;

  sce_top dut (
    .lane_clk_0   (lane_clk[0]),
    .lane_rst_n_0 (lane_rst_n[0]),
    .tap_0        (tap[0]),
    .strobe_0     (strobe[0]),
    .wp_hit_0     (wp_hit[0]),
    .lane_clk_1   (lane_clk[1]),
    .lane_rst_n_1 (lane_rst_n[1]),
    .tap_1        (tap[1]),
    .strobe_1     (strobe[1]),
    .wp_hit_1     (wp_hit[1]),
    .lane_clk_2   (lane_clk[2]),
    .lane_rst_n_2 (lane_rst_n[2]),
    .tap_2        (tap[2]),
    .strobe_2     (strobe[2]),
    .wp_hit_2     (wp_hit[2]),
    .lane_clk_3   (lane_clk[3]),
    .lane_rst_n_3 (lane_rst_n[3]),
    .tap_3        (tap[3]),
    .strobe_3     (strobe[3]),
    .wp_hit_3     (wp_hit[3]),
    .lane_clk_4   (lane_clk[4]),
    .lane_rst_n_4 (lane_rst_n[4]),
    .tap_4        (tap[4]),
    .strobe_4     (strobe[4]),
    .wp_hit_4     (wp_hit[4]),
    .lane_clk_5   (lane_clk[5]),
    .lane_rst_n_5 (lane_rst_n[5]),
    .tap_5        (tap[5]),
    .strobe_5     (strobe[5]),
    .wp_hit_5     (wp_hit[5]),
    .lane_clk_6   (lane_clk[6]),
    .lane_rst_n_6 (lane_rst_n[6]),
    .tap_6        (tap[6]),
    .strobe_6     (strobe[6]),
    .wp_hit_6     (wp_hit[6]),
    .lane_clk_7   (lane_clk[7]),
    .lane_rst_n_7 (lane_rst_n[7]),
    .tap_7        (tap[7]),
    .strobe_7     (strobe[7]),
    .wp_hit_7     (wp_hit[7]),
    .swp_clk      (swp_clk),
    .swp_rst_n    (swp_rst_n),
    .axis_tdata   (axis_tdata),
    .axis_tvalid  (axis_tvalid),
    .axis_tready  (axis_tready),
    .axis_tlast   (axis_tlast),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .xbar_clk     (xbar_clk),
    .xbar_rst_n   (xbar_rst_n),
    .xbar_in      (xbar_in),
    .xbar_out     (xbar_out),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state

  string test_name;
  int    misses;
  bit    checks_on;

  function automatic void miss(string message);
    misses++;
    if (misses <= MAX_MISSES) begin
      $display("MISS at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    if (misses > 0) begin
      $display("BENCH FAIL %s: %0d misses", test_name, misses);
      $error("%0d misses in %s", misses, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // clocks

  real swp_period = 1.176;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested) && requested > 0.0) begin
      swp_period = requested;
    end
    swp_clk = 1'b0;
    #0.31;
    forever #(swp_period / 2.0) swp_clk = ~swp_clk;
  end

  initial begin
    xbar_clk = 1'b0;
    #0.17;
    forever #(XBAR_PERIOD / 2.0) xbar_clk = ~xbar_clk;
  end

  // The watchpoint runs make hundreds of APB accesses, so they clock the APB side four times
  // faster to keep their run time down. The link is a four-phase handshake and holds at any ratio.
  real apb_period = APB_PERIOD;
  real apb_delay = 3.0;

  initial begin
    string name;
    if ($value$plusargs("test=%s", name)
        && (name == "watchpoints" || name == "watch_races" || name == "sweep_races" || name == "reset_edges")) begin
      apb_period = APB_FAST_PERIOD;
      apb_delay = 0.75;
    end
    apb_clk = 1'b0;
    #1.3;
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // lanes

  int    lane_cycle [LANES];
  int    lane_epoch [LANES];
  int    lane_quiet [LANES];
  int    strobes_seen [LANES];
  int    strobe_period [LANES];
  int    strobe_phase [LANES];
  int    strobe_requests [LANES];
  int    forced_strobes [LANES];
  bit    record_pending [LANES];
  int    record_number [LANES];
  int    tap_style [LANES];
  word_t tap_words [LANES][TAP_WORDS];
  tap_t  tap_history [LANES][4];
  word_t alphabet [64];

  tap_t  capture_tap [LANES][2][RING];
  int    capture_number [LANES][2][RING];
  int    capture_epoch [LANES][2][RING];

  // watchpoint model, staged and active settings
  bit [W-1:0] wp_enable [LANES];
  bit [4:0]   wp_select_staged [LANES][W];
  word_t      wp_value_staged [LANES][W];
  word_t      wp_mask_staged [LANES][W];
  bit [4:0]   wp_select_active [LANES][W];
  word_t      wp_value_active [LANES][W];
  word_t      wp_mask_active [LANES][W];
  int         wp_busy [LANES];
  int         wp_holdoff [LANES];
  int         hits_seen [LANES];
  int         watch_hits [LANES][W];
  int         near_bit [LANES][W];
  int         hit_cycles_checked;

  // While a watchpoint write is in flight the bench cannot see the cycle in which it lands, so
  // wp_hit may follow the settings before or after it, and must switch exactly once.
  bit         wp_window [LANES];
  bit         wp_switched [LANES];
  bit [W-1:0] wp_enable_next [LANES];
  bit [4:0]   wp_select_next [LANES][W];
  word_t      wp_value_next [LANES][W];
  word_t      wp_mask_next [LANES][W];
  bit [4:0]   wp_select_staged_next [LANES][W];
  word_t      wp_value_staged_next [LANES][W];
  word_t      wp_mask_staged_next [LANES][W];
  int         window_before;
  int         window_switches;

  function automatic void watch_clear(int n);
    wp_enable[n] = '0;
    for (int w = 0; w < W; w++) begin
      wp_select_staged[n][w] = '0;
      wp_value_staged[n][w] = '0;
      wp_mask_staged[n][w] = '0;
      wp_select_active[n][w] = '0;
      wp_value_active[n][w] = '0;
      wp_mask_active[n][w] = '0;
    end
  endfunction

  function automatic bit [W-1:0] expected_hits(int n, tap_t sampled, bit after = 1'b0);
    bit [W-1:0] hits = '0;
    for (int w = 0; w < W; w++) begin
      bit [4:0] select = after ? wp_select_next[n][w] : wp_select_active[n][w];
      word_t    value = after ? wp_value_next[n][w] : wp_value_active[n][w];
      word_t    mask = after ? wp_mask_next[n][w] : wp_mask_active[n][w];
      bit       enable = after ? wp_enable_next[n][w] : wp_enable[n][w];
      int       index = select < TAP_WORDS ? int'(select) : 0;
      word_t    word = tap_word(sampled, index);
      hits[w] = enable && ((word ^ value) & mask) == 0;
    end
    return hits;
  endfunction

  task automatic check_hits(int n);
    bit [W-1:0] expected;
    if (wp_holdoff[n] > 0) begin
      wp_holdoff[n]--;
      return;
    end
    if (!checks_on || wp_busy[n] > 0) begin
      return;
    end

    // wp_hit seen at this edge comes from the tap three cycles back
    expected = expected_hits(n, tap_history[n][(lane_cycle[n] - 3) & 3]);
    hit_cycles_checked++;
    if (wp_window[n]) begin
      bit [W-1:0] after = expected_hits(n, tap_history[n][(lane_cycle[n] - 3) & 3], 1'b1);
      if (after != expected && wp_hit[n] === after && !wp_switched[n]) begin
        wp_switched[n] = 1'b1;
        window_switches++;
      end else if (after != expected && wp_hit[n] === expected && !wp_switched[n]) begin
        window_before++;
      end
      if (wp_switched[n] && wp_hit[n] !== after) begin
        miss($sformatf("lane %0d wp_hit %b, expected %b after the write had been seen to land", n, wp_hit[n], after));
      end else if (wp_hit[n] !== expected && wp_hit[n] !== after) begin
        miss($sformatf("lane %0d wp_hit %b during a write, expected %b before it or %b after it", n, wp_hit[n], expected, after));
      end
      if (wp_switched[n]) begin
        expected = after;
      end
    end else if (wp_hit[n] !== expected) begin
      miss($sformatf("lane %0d wp_hit %b, expected %b", n, wp_hit[n], expected));
    end
    if (expected != 0) begin
      hits_seen[n]++;
    end
    for (int w = 0; w < W; w++) begin
      watch_hits[n][w] += int'(expected[w]);
    end
  endtask

  function automatic word_t drift_value();
    return $urandom_range(3) == 0 ? {$urandom(), $urandom()} : alphabet[$urandom_range(63)];
  endfunction

  task automatic next_tap(int n);
    case (tap_style[n])
      TAP_DRIFT: begin
        if (lane_cycle[n] % 16 == 0) begin
          tap_words[n][0] = tap_words[n][0] + 1;
        end
        if ($urandom_range(31) == 0) begin
          tap_words[n][1 + $urandom_range(TAP_WORDS - 2)] = drift_value();
        end
      end
      TAP_WATCH: begin
        for (int j = 0; j < TAP_WORDS; j++) begin
          tap_words[n][j] = $urandom_range(7) == 0 ? 64'h0 : {$urandom(), $urandom()};
        end
        // A near miss differs from the value in one bit, which walks through the word so that
        // every bit of every compare is seen to stop a hit.
        for (int w = 0; w < W; w++) begin
          int choice = $urandom_range(5);
          if (choice < 3) begin
            int    index = wp_select_active[n][w] < TAP_WORDS ? int'(wp_select_active[n][w]) : 0;
            word_t word = (wp_value_active[n][w] & wp_mask_active[n][w])
                        | ({$urandom(), $urandom()} & ~wp_mask_active[n][w]);
            if (choice == 2) begin
              word[near_bit[n][w]] = ~word[near_bit[n][w]];
              near_bit[n][w] = (near_bit[n][w] + 1) % 64;
            end
            tap_words[n][index] = word;
          end
        end
      end
      TAP_RACE: begin
        for (int j = 0; j < TAP_WORDS; j++) begin
          tap_words[n][j] = {$urandom(), $urandom()};
        end
        // each watchpoint's word matches its active settings, its staged ones or neither
        for (int w = 0; w < W; w++) begin
          int       choice = $urandom_range(2);
          bit [4:0] select = wp_select_active[n][w];
          word_t    value = wp_value_active[n][w];
          word_t    mask = wp_mask_active[n][w];
          if (choice == 1) begin
            select = wp_window[n] ? wp_select_staged_next[n][w] : wp_select_staged[n][w];
            value = wp_window[n] ? wp_value_staged_next[n][w] : wp_value_staged[n][w];
            mask = wp_window[n] ? wp_mask_staged_next[n][w] : wp_mask_staged[n][w];
          end
          if (choice != 2) begin
            tap_words[n][select < TAP_WORDS ? int'(select) : 0] = (value & mask) | ({$urandom(), $urandom()} & ~mask);
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic store_capture(int n, int number);
    int slot = number % RING;
    int parity = lane_epoch[n] & 1;
    capture_tap[n][parity][slot] = tap[n];
    capture_number[n][parity][slot] = number;
    capture_epoch[n][parity][slot] = lane_epoch[n];
  endtask

  task automatic lane_drive(int n);
    bit pulse = 1'b0;

    next_tap(n);
    for (int j = 0; j < TAP_WORDS; j++) begin
      tap[n][64*j +: 64] = tap_words[n][j];
    end
    tap_history[n][lane_cycle[n] & 3] = tap[n];

    // the capture takes the tap of the cycle after the strobe
    if (record_pending[n]) begin
      store_capture(n, record_number[n]);
      record_pending[n] = 1'b0;
    end

    if (lane_quiet[n] > 0) begin
      lane_quiet[n]--;
    end else if (lane_rst_n[n]) begin
      if (strobe_requests[n] > 0) begin
        pulse = 1'b1;
        strobe_requests[n]--;
      end else if (strobe_period[n] > 0 && lane_cycle[n] % strobe_period[n] == strobe_phase[n]) begin
        pulse = 1'b1;
      end
    end
    if (forced_strobes[n] > 0) begin
      pulse = 1'b1;
      forced_strobes[n]--;
    end
    strobe[n] = pulse;
    if (pulse && lane_rst_n[n]) begin
      strobes_seen[n]++;
      record_pending[n] = 1'b1;
      record_number[n] = strobes_seen[n];
    end
  endtask

  // Lane clocks share one phase, which halves the run time. The reset runs move the south row by
  // a third of a period so that its lanes meet the sweep clock at other points.
  for (genvar g = 0; g < LANES; g++) begin : g_lane
    initial begin
      string name;
      real   offset;
      offset = 0.05;
      if ($value$plusargs("test=%s", name) && (name == "lanes" || name == "lane_reset") && g >= 4) begin
        offset += 0.41;
      end
      lane_clk[g] = 1'b0;
      #(offset);
      forever #(LANE_PERIOD / 2.0) lane_clk[g] = ~lane_clk[g];
    end

    initial begin
      forever begin
        @(posedge lane_clk[g]);
        lane_cycle[g]++;
        check_hits(g);
        #(TAP_DELAY);
        lane_drive(g);
      end
    end
  end

  task automatic wait_lane_cycles(int n, int cycles);
    int target = lane_cycle[n] + cycles;
    wait (lane_cycle[n] >= target);
  endtask

  // Resets change just after a lane edge, before the drive, so the bench knows which strobes the lane saw.
  task automatic lane_reset_assert(int n);
    wait_lane_cycles(n, 1);
    #0.1;
    lane_rst_n[n] = 1'b0;
    lane_epoch[n]++;
    strobes_seen[n] = 0;
    record_pending[n] = 1'b0;
    watch_clear(n);
    wp_holdoff[n] = 3;
  endtask

  task automatic lane_reset_release(int n);
    wait_lane_cycles(n, 1);
    #0.1;
    lane_rst_n[n] = 1'b1;

    // A strobe while the lane leaves reset may or may not be counted, so none is sent for six cycles.
    lane_quiet[n] = 6;
  endtask

  // pass-through bus

  logic [255:0] xbar_history [4];
  int           xbar_cycle;
  int           xbar_low_edges;
  int           xbar_high_edges;
  int           xbar_checked;

  initial begin
    forever begin
      @(posedge xbar_clk);
      xbar_cycle++;
      if (!xbar_rst_n) begin
        xbar_low_edges++;
        xbar_high_edges = 0;
      end else begin
        xbar_low_edges = 0;
        xbar_high_edges++;
      end
      if (checks_on) begin
        logic [255:0] expected;
        expected = xbar_history[(xbar_cycle - 3) & 3];
        if (!xbar_rst_n && xbar_low_edges >= 2) begin
          if (xbar_out !== '0) begin
            miss("xbar_out is not zero during its reset");
          end
        end else if (xbar_rst_n && xbar_high_edges <= 6) begin
          if (xbar_out !== '0 && xbar_out !== expected) begin
            miss("xbar_out is neither zero nor the input after its reset");
          end
        end else if (xbar_rst_n) begin
          if (xbar_out !== expected) begin
            miss($sformatf("xbar_out %h, expected %h", xbar_out[63:0], expected[63:0]));
          end
          xbar_checked++;
        end
      end
      #(XBAR_DELAY);
      for (int i = 0; i < 8; i++) begin
        xbar_in[32*i +: 32] = $urandom();
      end
      xbar_history[xbar_cycle & 3] = xbar_in;
    end
  end

  // snapshot stream

  compressor   model = new();
  decompressor unpacker = new();
  line_t       snapshot_lines [$];
  int          open_lines;
  int          snapshots_done;
  int          snapshots_in_epoch;
  int          lines_seen;
  int          swp_epoch;
  int          swp_low_edges;
  realtime     first_line_time;
  int          ready_mode;
  int          ready_burst;
  bit          hold_valid;
  logic [127:0] hold_data;
  logic        hold_last;

  bit [7:0]    allowed_lanes;
  bit [7:0]    enable_mask;
  int          expect_loaded = -1;
  bit          expect_all_delivered;
  bit          expect_agreement;
  int          disagree_seen;
  int          agree_seen;
  int          last_loaded;
  int          old_captures_seen;
  int          undelivered_seen;
  int          absent_seen;
  int          ready_period;

  // LANE_ENABLE values, each with the times between which it may have been in force
  bit [7:0]    mask_values [$];
  realtime     mask_from [$];
  realtime     mask_until [$];
  bit          mask_check;
  realtime     mask_window_ns;

  int          last_epoch [LANES];
  int          last_swp_epoch [LANES];
  int          last_captures [LANES];
  int          last_overruns [LANES];
  int          delivered_count [LANES];

  function automatic void accept_capture(lane_capture capture);
    int        n = capture.lane;
    bit [15:0] number = capture.strobe_number();
    int        found = -1;
    bit        mixed = 1'b0;

    for (int epoch = lane_epoch[n]; epoch >= lane_epoch[n] - 1 && epoch >= 0; epoch--) begin
      int parity = epoch & 1;
      int slot = int'(number) % RING;
      if (capture_epoch[n][parity][slot] == epoch && capture_number[n][parity][slot][15:0] == number) begin
        if (capture_tap[n][parity][slot] == capture.tap) begin
          found = epoch;
          break;
        end
        mixed = 1'b1;
      end
    end
    if (found < 0) begin
      miss($sformatf("lane %0d delivered tag %0d+%0d, %s", n, capture.captures, capture.overruns,
                     mixed ? "whose data differ from the tap of that strobe" : "which names no strobe the lane saw"));
      return;
    end

    // counts within one lane reset epoch
    if (found < last_epoch[n]) begin
      miss($sformatf("lane %0d delivered a capture from before its latest reset after a newer one", n));
    end else if (found == last_epoch[n] && last_captures[n] > 0) begin
      if (capture.captures <= last_captures[n]) begin
        miss($sformatf("lane %0d capture count %0d after %0d", n, capture.captures, last_captures[n]));
      end else if (swp_epoch == last_swp_epoch[n] && capture.captures != last_captures[n] + 1) begin
        miss($sformatf("lane %0d capture count %0d after %0d, a capture was lost", n, capture.captures, last_captures[n]));
      end
      if (capture.overruns < last_overruns[n]) begin
        miss($sformatf("lane %0d overrun count %0d after %0d", n, capture.overruns, last_overruns[n]));
      end
    end
    if (found < lane_epoch[n]) begin
      old_captures_seen++;
    end
    last_epoch[n] = found;
    last_swp_epoch[n] = swp_epoch;
    last_captures[n] = capture.captures;
    last_overruns[n] = capture.overruns;
    delivered_count[n]++;
  endfunction

  function automatic void finish_snapshot();
    word_t       words [$];
    word_t       expected [$];
    line_t       model_lines [$];
    lane_capture delivered [$];
    string       problem;
    int          count;
    int          blocks = 0;
    int          difference;
    bit [7:0]    loaded;
    bit [7:0]    delivered_mask;
    bit [15:0]   number = 16'(snapshots_in_epoch);

    problem = unpacker.decode(snapshot_lines, words);
    if (problem != "") begin
      miss($sformatf("snapshot %0d: %s", snapshots_in_epoch, problem));
      snapshot_lines.delete();
      open_lines = 0;
      return;
    end

    // framing
    count = words.size();
    if (count < 2) begin
      miss($sformatf("snapshot %0d has %0d words", snapshots_in_epoch, count));
      snapshot_lines.delete();
      open_lines = 0;
      return;
    end
    loaded = words[0][7:0];
    delivered_mask = words[count - 1][7:0];
    if ((count - 2) % LANE_WORDS != 0) begin
      miss($sformatf("snapshot %0d has %0d words", snapshots_in_epoch, count));
    end else begin
      for (int slot = 0; slot < LANES; slot++) begin
        int n = drain_lane(slot);
        if (delivered_mask[n] && blocks < (count - 2) / LANE_WORDS) begin
          lane_capture capture = new();
          int          start = 1 + LANE_WORDS * blocks;
          word_t       check = words[start + TAP_WORDS];
          capture.lane = n;
          for (int j = 0; j < TAP_WORDS; j++) begin
            capture.tap[64*j +: 64] = words[start + j];
          end
          capture.captures = check[47:32];
          capture.overruns = check[63:48];
          if (check[31:0] != tap_crc(capture.tap)) begin
            miss($sformatf("lane %0d CRC %08h, expected %08h", n, check[31:0], tap_crc(capture.tap)));
          end
          accept_capture(capture);
          delivered.push_back(capture);
          blocks++;
        end
      end
      if (blocks * LANE_WORDS + 2 != count) begin
        miss($sformatf("snapshot %0d: closing word names lanes %b but %0d lanes arrived", number, delivered_mask, (count - 2) / LANE_WORDS));
      end
    end
    if ((delivered_mask & ~loaded) != 0) begin
      miss($sformatf("snapshot %0d delivered lanes %b that were not loaded (%b)", number, delivered_mask, loaded));
    end
    if (loaded == 0) begin
      miss($sformatf("snapshot %0d loaded no lane", number));
    end
    if (snapshot_lines.size() > 103) begin
      miss($sformatf("snapshot %0d took %0d lines", number, snapshot_lines.size()));
    end
    if ((loaded & ~allowed_lanes) != 0) begin
      miss($sformatf("snapshot %0d loaded lanes %b, enabled %b", number, loaded, allowed_lanes));
    end
    if (expect_loaded >= 0 && loaded != 8'(expect_loaded)) begin
      miss($sformatf("snapshot %0d loaded lanes %b, expected %b", number, loaded, 8'(expect_loaded)));
    end
    if (expect_all_delivered && delivered_mask != loaded) begin
      miss($sformatf("snapshot %0d delivered lanes %b of %b", number, delivered_mask, loaded));
    end
    if (mask_check && !mask_allowed(loaded)) begin
      miss($sformatf("snapshot %0d loaded lanes %b, which no recent LANE_ENABLE value names", number, loaded));
    end

    // rebuild header, lanes and closing word from the captures and compare
    build_snapshot(loaded, snapshots_in_epoch == 0, number, delivered, expected);
    difference = first_difference(words, expected);
    if (difference >= 0) begin
      miss($sformatf("snapshot %0d word %0d of %0d is %016h, expected %016h", number, difference, count,
                     difference < count ? words[difference] : 64'h0,
                     difference < expected.size() ? expected[difference] : 64'h0));
    end

    // the stream itself, bit for bit
    model.compress_lines(words, model_lines);
    if (model_lines.size() != snapshot_lines.size()) begin
      miss($sformatf("snapshot %0d has %0d lines, the model gives %0d", number, snapshot_lines.size(), model_lines.size()));
    end else begin
      foreach (model_lines[i]) begin
        if (model_lines[i] != snapshot_lines[i]) begin
          miss($sformatf("snapshot %0d line %0d is %032h, the model gives %032h", number, i, snapshot_lines[i], model_lines[i]));
          break;
        end
      end
    end

    // one strobe number in every delivered lane
    if (expect_agreement) begin
      string numbers = "";
      bit    split = 1'b0;
      foreach (delivered[i]) begin
        numbers = {numbers, $sformatf(" %0d:%0d", delivered[i].lane, delivered[i].strobe_number())};
        split |= delivered[i].strobe_number() != delivered[0].strobe_number();
      end
      if (split || words[count - 1][8]) begin
        miss($sformatf("snapshot %0d closing flag %0b, strobe numbers by lane%s", number, words[count - 1][8], numbers));
      end
    end

    if (words[count - 1][8]) begin
      disagree_seen++;
    end else if (blocks > 1) begin
      agree_seen++;
    end
    if (delivered_mask != loaded) begin
      undelivered_seen++;
    end
    if (loaded != allowed_lanes) begin
      absent_seen++;
    end
    last_loaded = loaded;
    snapshots_in_epoch++;
    snapshots_done++;
    snapshot_lines.delete();
    open_lines = 0;
  endfunction

  // With a timeout of 0 a snapshot loads exactly the mask in force at its start, which lies
  // within mask_window_ns before its last line.
  function automatic bit mask_allowed(bit [7:0] loaded);
    for (int i = 0; i < mask_values.size(); i++) begin
      if (loaded == mask_values[i] && mask_from[i] <= $realtime && mask_until[i] >= $realtime - mask_window_ns) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: return $urandom_range(1) == 1;
      READY_TOGGLE: return !axis_tready;
      READY_BURST: begin
        ready_burst++;
        return (ready_burst / 16) % 4 != 0;
      end
      READY_SLOW: begin
        ready_burst++;
        return ready_burst % ready_period == 0;
      end
      default: return 1'b1;
    endcase
  endfunction

  initial begin
    forever begin
      @(posedge swp_clk);
      if (!swp_rst_n) begin
        swp_low_edges++;
        if (checks_on && swp_low_edges >= 2 && axis_tvalid !== 1'b0) begin
          miss("axis_tvalid is not low during the swp_clk reset");
        end
        snapshot_lines.delete();
        open_lines = 0;
        model.reset();
        unpacker.reset();
        snapshots_in_epoch = 0;
        hold_valid = 1'b0;
      end else begin
        swp_low_edges = 0;
        if (checks_on && ($isunknown(axis_tvalid) || (axis_tvalid === 1'b1 && $isunknown({axis_tdata, axis_tlast})))) begin
          miss("axis_tvalid, axis_tdata or axis_tlast is unknown");
        end
        if (checks_on && hold_valid && (axis_tvalid !== 1'b1 || axis_tdata !== hold_data || axis_tlast !== hold_last)) begin
          miss("axis_tvalid or the line changed before axis_tready");
        end
        hold_valid = axis_tvalid === 1'b1 && axis_tready !== 1'b1;
        hold_data = axis_tdata;
        hold_last = axis_tlast;
        if (checks_on && axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
          if (snapshot_lines.size() == 0) begin
            first_line_time = $realtime;
          end
          snapshot_lines.push_back(axis_tdata);
          open_lines++;
          lines_seen++;
          if (axis_tlast === 1'b1) begin
            finish_snapshot();
          end else if (snapshot_lines.size() > 128) begin
            miss("no axis_tlast within 128 lines");
            snapshot_lines.delete();
            open_lines = 0;
          end
        end
      end
      #(AXIS_DELAY);
      axis_tready = next_ready();
    end
  end

  // apb_prdata is zero except in the cycle that completes a read
  initial begin
    forever begin
      @(posedge apb_clk);
      if (checks_on && apb_prdata !== '0
          && !(apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite)) begin
        miss($sformatf("apb_prdata is %08h outside a read", apb_prdata));
      end
    end
  end

  // APB master

  bit apb_busy;
  int apb_accesses;

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, output bit aborted);
    int waits = 0;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy = 1'b1;

    @(posedge apb_clk);
    #(apb_delay);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #(apb_delay);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if ($isunknown({apb_pready, apb_pslverr}) || (apb_pready === 1'b1 && $isunknown(apb_prdata))) begin
        miss($sformatf("APB response to %03h is unknown", address));
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 200) begin
        miss($sformatf("APB access to %03h never completed", address));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted && waits == 0) begin
      miss($sformatf("APB access to %03h completed without a wait state", address));
    end
    if (!aborted && error && read_data !== '0) begin
      miss($sformatf("APB access to %03h with an error returned data %08h", address, read_data));
    end
    #(apb_delay);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
    apb_busy = 1'b0;
  endtask

  function automatic int address_lane(bit [11:0] address);
    return int'(address[11:8]) - 1;
  endfunction

  function automatic bit register_defined(bit [11:0] address);
    bit [7:0] offset = {address[7:2], 2'b00};
    if (address >= 12'h900) begin
      return 1'b0;
    end
    if (address < 12'h100) begin
      return offset <= DRAIN_MAX[7:0];
    end
    if (offset <= WP_ENABLE) begin
      return 1'b1;
    end
    return offset >= WP_SELECT && offset < WP_SELECT + 8'(32 * W) && (offset - WP_SELECT) % 32 <= 16;
  endfunction

  // keeps the bench's copy of every writable register
  task automatic model_write(bit [11:0] address, bit [31:0] data);
    int       n = address_lane(address);
    bit [7:0] offset = {address[7:2], 2'b00};
    if (n < 0) begin
      if (offset == LANE_ENABLE) begin
        enable_mask = data[7:0];
        allowed_lanes |= data[7:0];
      end
      return;
    end
    if (offset == WP_ENABLE) begin
      for (int w = 0; w < W; w++) begin
        if (data[w] && !wp_enable[n][w]) begin
          wp_select_active[n][w] = wp_select_staged[n][w];
          wp_value_active[n][w] = wp_value_staged[n][w];
          wp_mask_active[n][w] = wp_mask_staged[n][w];
        end
      end
      wp_enable[n] = data[W-1:0];
    end else if (offset >= WP_SELECT) begin
      int w = (offset - WP_SELECT) / 32;
      case ((offset - WP_SELECT) % 32)
        0: wp_select_staged[n][w] = data[4:0];
        4: wp_value_staged[n][w][31:0] = data;
        8: wp_value_staged[n][w][63:32] = data;
        12: wp_mask_staged[n][w][31:0] = data;
        16: wp_mask_staged[n][w][63:32] = data;
        default: ;
      endcase
      if (!wp_enable[n][w]) begin
        wp_select_active[n][w] = wp_select_staged[n][w];
        wp_value_active[n][w] = wp_value_staged[n][w];
        wp_mask_active[n][w] = wp_mask_staged[n][w];
      end
    end
  endtask

  function automatic bit [31:0] model_read(bit [11:0] address);
    int       n = address_lane(address);
    bit [7:0] offset = {address[7:2], 2'b00};
    if (n < 0) begin
      return offset == LANE_ENABLE ? {24'h0, enable_mask} : 32'h0;
    end
    if (offset == WP_ENABLE) begin
      return 32'(wp_enable[n]);
    end
    if (offset >= WP_SELECT) begin
      int w = (offset - WP_SELECT) / 32;
      case ((offset - WP_SELECT) % 32)
        0: return {27'h0, wp_select_staged[n][w]};
        4: return wp_value_staged[n][w][31:0];
        8: return wp_value_staged[n][w][63:32];
        12: return wp_mask_staged[n][w][31:0];
        16: return wp_mask_staged[n][w][63:32];
        default: ;
      endcase
    end
    return 32'h0;
  endfunction

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit        error;
    bit        aborted;
    int        n = address_lane(address);
    bit        watch = n >= 0 && address[7:0] >= WP_ENABLE;
    if (watch) begin
      wp_busy[n]++;
    end
    apb_transfer(1'b1, address, data, unused, error, aborted);
    if (error || aborted) begin
      miss($sformatf("write of %08h to %03h failed", data, address));
    end else begin
      model_write(address, data);
    end
    if (watch) begin
      wp_busy[n]--;
      wp_holdoff[n] = 4;
    end
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted);
    if (error || aborted) begin
      miss($sformatf("read of %03h failed", address));
    end
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] expected);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      miss($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic reg_expect_error(bit write, bit [11:0] address, string why);
    bit [31:0] data;
    bit        error;
    bit        aborted;
    apb_transfer(write, address, 32'hFFFF_FFFF, data, error, aborted);
    if (!error || aborted) begin
      miss($sformatf("%s %03h (%s) completed without apb_pslverr", write ? "write to" : "read of", address, why));
    end
  endtask

  task automatic lane_read(int n, bit [7:0] offset, output bit [31:0] data);
    reg_read(12'h100 * (n + 1) + 12'(offset), data);
  endtask

  task automatic lane_write(int n, bit [7:0] offset, bit [31:0] data);
    reg_write(12'h100 * (n + 1) + 12'(offset), data);
  endtask

  task automatic watch_write(int n, int w, int select, word_t value, word_t mask);
    bit [7:0] base = 8'(32 * w);
    lane_write(n, WP_SELECT + base, 32'(select));
    lane_write(n, WP_VALUE_LO + base, value[31:0]);
    lane_write(n, WP_VALUE_HI + base, value[63:32]);
    lane_write(n, WP_MASK_LO + base, mask[31:0]);
    lane_write(n, WP_MASK_HI + base, mask[63:32]);
  endtask

  // A watchpoint write checked in every cycle. The model after the write is kept beside the
  // current one until the write has completed and its hits have settled.
  task automatic watch_write_checked(int n, bit [7:0] offset, bit [31:0] data);
    bit [11:0]  address = 12'h100 * (n + 1) + 12'(offset);
    bit [W-1:0] enable_saved = wp_enable[n];
    bit [4:0]   select_saved [W];
    word_t      value_saved [W];
    word_t      mask_saved [W];
    bit [4:0]   staged_select_saved [W];
    word_t      staged_value_saved [W];
    word_t      staged_mask_saved [W];
    bit [31:0]  unused;
    bit         error;
    bit         aborted;

    for (int w = 0; w < W; w++) begin
      select_saved[w] = wp_select_active[n][w];
      value_saved[w] = wp_value_active[n][w];
      mask_saved[w] = wp_mask_active[n][w];
      staged_select_saved[w] = wp_select_staged[n][w];
      staged_value_saved[w] = wp_value_staged[n][w];
      staged_mask_saved[w] = wp_mask_staged[n][w];
    end
    model_write(address, data);
    wp_enable_next[n] = wp_enable[n];
    wp_enable[n] = enable_saved;
    for (int w = 0; w < W; w++) begin
      wp_select_next[n][w] = wp_select_active[n][w];
      wp_value_next[n][w] = wp_value_active[n][w];
      wp_mask_next[n][w] = wp_mask_active[n][w];
      wp_select_staged_next[n][w] = wp_select_staged[n][w];
      wp_value_staged_next[n][w] = wp_value_staged[n][w];
      wp_mask_staged_next[n][w] = wp_mask_staged[n][w];
      wp_select_active[n][w] = select_saved[w];
      wp_value_active[n][w] = value_saved[w];
      wp_mask_active[n][w] = mask_saved[w];
      wp_select_staged[n][w] = staged_select_saved[w];
      wp_value_staged[n][w] = staged_value_saved[w];
      wp_mask_staged[n][w] = staged_mask_saved[w];
    end

    wp_switched[n] = 1'b0;
    wp_window[n] = 1'b1;
    apb_transfer(1'b1, address, data, unused, error, aborted);
    if (error || aborted) begin
      miss($sformatf("write of %08h to %03h failed", data, address));
    end
    wait_lane_cycles(n, 4);
    model_write(address, data);
    wp_window[n] = 1'b0;
  endtask

  task automatic mask_write(bit [7:0] mask);
    mask_values.push_back(mask);
    mask_from.push_back($realtime);
    mask_until.push_back(1.0e9);
    reg_write(LANE_ENABLE, {24'h0, mask});
    if (mask_until.size() > 1) begin
      mask_until[mask_until.size() - 2] = $realtime;
    end
  endtask

  // snapshots started and not yet finished, never more than the two buffers
  task automatic check_started(string when);
    bit [31:0] count;
    int        finished_before = snapshots_in_epoch;
    reg_read(SNAPSHOT_COUNT, count);
    if (int'(count) < finished_before || int'(count) > snapshots_in_epoch + 2) begin
      miss($sformatf("SNAPSHOT_COUNT reads %0d %s, with %0d to %0d snapshots finished", count, when, finished_before, snapshots_in_epoch));
    end
  endtask

  // test helpers

  task automatic wait_snapshots(int target, real limit_ns, string what);
    realtime deadline = $realtime + limit_ns;
    while (snapshots_done < target && $realtime < deadline) begin
      @(posedge swp_clk);
    end
    if (snapshots_done < target) begin
      miss($sformatf("%s: %0d of %0d snapshots after %0.0f ns", what, snapshots_done, target, limit_ns));
    end
  endtask

  // waits until the stream has been idle for the given time
  task automatic wait_quiet(real idle_ns, real limit_ns);
    realtime deadline = $realtime + limit_ns;
    int      seen = lines_seen;
    realtime since = $realtime;
    while ($realtime < deadline) begin
      #(10.0);
      if (lines_seen != seen) begin
        seen = lines_seen;
        since = $realtime;
      end else if ($realtime - since >= idle_ns && snapshot_lines.size() == 0) begin
        return;
      end
    end
    miss("the stream did not fall idle");
  endtask

  task automatic strobe_lanes(bit [7:0] mask);
    for (int n = 0; n < LANES; n++) begin
      if (mask[n]) begin
        strobe_requests[n]++;
      end
    end
  endtask

  task automatic stop_strobes();
    for (int n = 0; n < LANES; n++) begin
      strobe_period[n] = 0;
      strobe_requests[n] = 0;
    end
    #(4 * LANE_PERIOD);
  endtask

  task automatic lanes_periodic(int period, int tap_kind);
    for (int n = 0; n < LANES; n++) begin
      tap_style[n] = tap_kind;
      strobe_phase[n] = 0;
      strobe_period[n] = period;
    end
  endtask

  task automatic configure(bit [7:0] lanes, bit [15:0] timeout);
    reg_write(SWEEP_TIMEOUT, {16'h0, timeout});
    reg_write(LANE_ENABLE, {24'h0, lanes});
    allowed_lanes = lanes;
  endtask

  task automatic random_taps(int n);
    for (int j = 0; j < TAP_WORDS; j++) begin
      tap_words[n][j] = {$urandom(), $urandom()};
    end
  endtask

  // lane counters, read when the lane is quiet
  task automatic check_lane_counts(int n, bit delivered_all);
    bit [31:0] captures;
    bit [31:0] overruns;
    lane_read(n, CAPTURE_COUNT, captures);
    lane_read(n, OVERRUN_COUNT, overruns);
    if (captures + overruns != 32'(strobes_seen[n])) begin
      miss($sformatf("lane %0d counts %0d captures and %0d overruns for %0d strobes", n, captures, overruns, strobes_seen[n]));
    end
    if (delivered_all && captures != 32'(last_captures[n])) begin
      miss($sformatf("lane %0d counts %0d captures, %0d were delivered", n, captures, last_captures[n]));
    end
  endtask

  task automatic wait_bucket_clear();
    bit [31:0] status = 0;
    for (int i = 0; i < 20 && !status[0]; i++) begin
      reg_read(STATUS, status);
    end
    if (!status[0]) begin
      miss("the bucket table was never reported cleared");
    end
  endtask

  // with the stream idle, both capture buffers are free
  task automatic check_buffers_free(string when);
    bit [31:0] status;
    reg_read(STATUS, status);
    if (status[2:0] != 3'b001) begin
      miss($sformatf("STATUS reads %08h %s, expected both buffers free and the table cleared", status, when));
    end
  endtask

  task automatic swp_reset_assert();
    @(posedge swp_clk);
    #0.2;
    swp_rst_n = 1'b0;
    swp_epoch++;
    enable_mask = 8'h00;
    allowed_lanes = 8'h00;
  endtask

  task automatic swp_reset_release();
    @(posedge swp_clk);
    #0.2;
    swp_rst_n = 1'b1;
  endtask

  // start-up

  task automatic start_up();
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n] = 1'b0;
      strobe[n] = 1'b0;
      tap[n] = '0;
    end
    swp_rst_n = 1'b0;
    xbar_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    xbar_in = '0;
    axis_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    #40.0;
    apb_rst_n = 1'b1;
    swp_rst_n = 1'b1;
    xbar_rst_n = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n] = 1'b1;
      lane_quiet[n] = 6;
    end
    #20.0;
    checks_on = 1'b1;
    wait_bucket_clear();
  endtask

  // runs

  task automatic run_workload();
    bit [31:0] drain;
    int        target;

    configure(8'hFF, 16'h0);
    expect_loaded = 8'hFF;
    expect_all_delivered = 1'b1;
    ready_mode = READY_HIGH;
    lanes_periodic(8, TAP_DRIFT);
    target = snapshots_done + 36;

    // a watchpoint on each lane's counter word, as a cluster's trigger would set it
    for (int n = 0; n < LANES; n++) begin
      lane_write(n, WP_VALUE_LO, 32'(n));
      lane_write(n, WP_MASK_LO, 32'h7);
      lane_write(n, WP_ENABLE, 32'h1);
    end
    wait_snapshots(target, 12000.0, "workload");

    // let stragglers out with a short timeout
    stop_strobes();
    expect_loaded = -1;
    reg_write(SWEEP_TIMEOUT, 32'd64);
    wait_quiet(600.0, 3000.0);

    reg_read(DRAIN_MAX, drain);
    $display("FIGURE drain_cycles %0d", drain);
    if (drain > 208 || drain < 201) begin
      miss($sformatf("DRAIN_MAX is %0d, expected 201 to 208 for eight lanes", drain));
    end
    reg_check(SNAPSHOT_COUNT, 32'(snapshots_in_epoch));
    check_buffers_free("at the end");
    for (int n = 0; n < LANES; n++) begin
      check_lane_counts(n, 1'b1);
    end
  endtask

  // Snapshots of eight lanes are 202 words long, so a word at lane 3 word a of one snapshot
  // lies 504 + b - a words before lane 1 word b of the snapshot after the next.
  task automatic run_matches();
    word_t far_first [7];
    word_t far_second [7];
    word_t tail;

    configure(8'hFF, 16'h0);
    expect_loaded = 8'hFF;
    expect_all_delivered = 1'b1;
    ready_mode = READY_RANDOM;
    foreach (far_first[k]) begin
      far_first[k] = {$urandom(), $urandom()};
      far_second[k] = {$urandom(), $urandom()};
    end

    for (int round = 0; round < 7; round++) begin
      for (int n = 0; n < LANES; n++) begin
        random_taps(n);
      end
      case (round)
        0: begin
          for (int k = 0; k < 7; k++) begin
            tap_words[3][2*k] = far_first[k];
            tap_words[3][2*k+1] = far_second[k];
          end
        end
        2: begin
          // distances 505 to 511
          for (int k = 0; k < 7; k++) begin
            tap_words[1][3*k+1] = far_first[k];
            tap_words[1][3*k+2] = far_second[k];
          end
        end
        3: begin
          word_t run = {$urandom(), $urandom()};
          word_t hashed = {$urandom(), $urandom()};
          for (int j = 0; j < TAP_WORDS; j++) begin
            tap_words[3][j] = run;
            tap_words[7][j] = j % 2 == 0 ? alphabet[0] : alphabet[1];
            tap_words[2][j] = alphabet[2 + j % 3];
            // one hash, three values, so every bucket read meets unequal words
            tap_words[4][j] = hashed ^ (64'h201 * (j % 3));
          end
          tap_words[6] = tap_words[3];
          // A B X Y C D earlier, A B C D later, and pairs of lane 1 in shuffled order
          tap_words[5][0] = tap_words[1][0];
          tap_words[5][1] = tap_words[1][1];
          tap_words[5][2] = tap_words[1][4];
          tap_words[5][3] = tap_words[1][5];
          for (int i = 0; i < 12; i++) begin
            tap_words[0][2*i] = tap_words[1][(5 * i) % 12 * 2];
            tap_words[0][2*i+1] = tap_words[1][(5 * i) % 12 * 2 + 1];
          end
        end
        4, 5: begin
          // lane 3 ends with the last three words of the snapshot, so a match runs into its end
          bit [15:0] strobe_number = 16'(last_captures[3] + 1 + last_overruns[3]);
          bit        disagree = 1'b0;
          tail = {$urandom(), $urandom()};
          tap_words[4][23] = tail;
          for (int n = 0; n < LANES; n++) begin
            if (16'(last_captures[n] + 1 + last_overruns[n]) != strobe_number) begin
              disagree = 1'b1;
            end
          end
          tap_words[3][21] = tail;
          tap_words[3][22] = crc_word(pack_words(4), 16'(last_captures[4] + 1), 16'(last_overruns[4]));
          tap_words[3][23] = closing_word(8'hFF, disagree, strobe_number);
        end
        6: begin
          for (int n = 1; n < LANES; n++) begin
            tap_words[n] = tap_words[0];
          end
        end
        default: ;
      endcase
      strobe_lanes(8'hFF);
      wait_snapshots(snapshots_done + 1, 3000.0, $sformatf("matches round %0d", round));
      #(30.0);
    end

    if (model.far_matches == 0 || model.window_rejects == 0 || model.collisions == 0
        || model.back_to_back == 0 || model.end_matches == 0) begin
      miss($sformatf("cases not reached: %0d far matches, %0d window rejects, %0d collisions, %0d back to back, %0d end matches",
                     model.far_matches, model.window_rejects, model.collisions, model.back_to_back, model.end_matches));
    end
  endtask

  function automatic tap_t pack_words(int n);
    tap_t packed_tap;
    for (int j = 0; j < TAP_WORDS; j++) begin
      packed_tap[64*j +: 64] = tap_words[n][j];
    end
    return packed_tap;
  endfunction

  // every watchpoint of this lane must have hit since the counts were taken
  task automatic check_watch_hits(int n, int counts [W], string when);
    for (int w = 0; w < W; w++) begin
      if (watch_hits[n][w] == counts[w]) begin
        miss($sformatf("lane %0d watchpoint %0d raised no hit %s", n, w, when));
      end
    end
  endtask

  task automatic run_watchpoints();
    int         hits_before;
    int         counts [LANES][W];
    bit [W-1:0] all_on = '1;

    configure(8'h00, 16'h0);
    for (int n = 0; n < LANES; n++) begin
      tap_style[n] = TAP_WATCH;
    end

    // every watchpoint of every lane on a word of its own, fully masked
    for (int n = 0; n < LANES; n++) begin
      for (int w = 0; w < W; w++) begin
        watch_write(n, w, (5 * n + 4 * w) % TAP_WORDS, {$urandom(), $urandom()}, 64'hFFFF_FFFF_FFFF_FFFF);
      end
      lane_write(n, WP_ENABLE, 32'(all_on));
    end
    counts = watch_hits;
    #(200.0);
    for (int n = 0; n < LANES; n++) begin
      check_watch_hits(n, counts[n], "on its first settings");
    end

    // New settings written while enabled are held, and lane 0 reads them back. The last
    // watchpoint of each lane takes a select above 23, which compares word 0.
    for (int n = 0; n < LANES; n++) begin
      for (int w = 0; w < W; w++) begin
        bit [7:0] base = 8'(32 * w);
        int       select = w == W - 1 ? TAP_WORDS + n : (5 * n + 4 * w + 2) % TAP_WORDS;
        lane_write(n, WP_MASK_LO + base, $urandom() | 32'h0101_0101);
        lane_write(n, WP_MASK_HI + base, $urandom() | 32'h0101_0101);
        lane_write(n, WP_VALUE_HI + base, $urandom());
        lane_write(n, WP_SELECT + base, 32'(select));
      end
    end
    reg_check(12'h100 + 12'(WP_ENABLE), 32'(all_on));
    for (int w = 0; w < W; w++) begin
      for (int field = 0; field < 5; field++) begin
        bit [11:0] address = 12'h100 + 12'(WP_SELECT) + 12'(32 * w + 4 * field);
        reg_check(address, model_read(address));
      end
    end
    for (int n = 0; n < LANES; n++) begin
      lane_write(n, WP_ENABLE, 32'h0);
      wait_lane_cycles(n, 3);
      lane_write(n, WP_ENABLE, 32'(all_on));
    end
    counts = watch_hits;
    #(200.0);
    for (int n = 0; n < LANES; n++) begin
      check_watch_hits(n, counts[n], "after its settings changed");
    end

    // every watchpoint of lane 0 on every word
    for (int w = 0; w < W; w++) begin
      lane_write(0, WP_MASK_LO + 8'(32 * w), 32'hFFFF_FFFF);
      lane_write(0, WP_MASK_HI + 8'(32 * w), 32'hFFFF_FFFF);
    end
    for (int step = 1; step < TAP_WORDS; step++) begin
      lane_write(0, WP_ENABLE, 32'h0);
      for (int w = 0; w < W; w++) begin
        lane_write(0, WP_SELECT + 8'(32 * w), 32'((4 * w + step) % TAP_WORDS));
      end
      lane_write(0, WP_ENABLE, 32'(all_on));
      counts[0] = watch_hits[0];
      wait_lane_cycles(0, 40);
      check_watch_hits(0, counts[0], $sformatf("on select step %0d", step));
    end

    // a zero tap hits before the lane reset and never after it, and the reset clears the settings
    tap_style[0] = TAP_HOLD;
    for (int j = 0; j < TAP_WORDS; j++) begin
      tap_words[0][j] = 64'h0;
    end
    lane_write(0, WP_ENABLE, 32'h0);
    watch_write(0, 0, 0, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF);
    lane_write(0, WP_ENABLE, 32'h1);
    hits_before = hits_seen[0];
    #(100.0);
    if (hits_seen[0] == hits_before) begin
      miss("lane 0 raised no hit on a zero tap");
    end
    lane_reset_assert(0);
    wait_lane_cycles(0, 8);
    lane_reset_release(0);
    #(300.0);
    reg_check(12'h100 + 12'(WP_ENABLE), 32'h0);
    for (int w = 0; w < W; w++) begin
      reg_check(12'h100 + 12'(WP_SELECT) + 12'(32 * w + 4 * (w % 5)), 32'h0);
    end
  endtask

  task automatic run_apb();
    bit [31:0] data;
    bit [31:0] overruns;
    int        crossed = 0;

    // engine registers
    reg_check(ID, 32'h5CE0_0800 + W);
    reg_check(ID + 12'h3, 32'h5CE0_0800 + W);
    reg_write(ID, 32'h0);
    reg_check(ID, 32'h5CE0_0800 + W);
    reg_check(LANE_ENABLE, 32'h0);
    reg_check(SWEEP_TIMEOUT, 32'h1000);
    reg_check(STATUS, 32'h1);
    reg_check(SNAPSHOT_COUNT, 32'h0);
    reg_check(DRAIN_MAX, 32'h0);
    reg_write(LANE_ENABLE, 32'hFFFF_FF5A);
    reg_check(LANE_ENABLE, 32'h5A);
    reg_write(LANE_ENABLE, 32'h0);
    reg_check(LANE_ENABLE, 32'h0);
    reg_write(SWEEP_TIMEOUT, 32'hFFFF_1234);
    reg_check(SWEEP_TIMEOUT, 32'h1234);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(SNAPSHOT_COUNT, 32'hFFFF_FFFF);
    reg_write(DRAIN_MAX, 32'hFFFF_FFFF);
    reg_check(STATUS, 32'h1);
    reg_check(SNAPSHOT_COUNT, 32'h0);
    reg_check(DRAIN_MAX, 32'h0);
    allowed_lanes = 8'h00;

    // lane registers, the read-only ones in every lane
    for (int n = 0; n < LANES; n++) begin
      bit [11:0] base = 12'h100 * (n + 1);
      reg_write(base + CAPTURE_COUNT, 32'hFFFF_FFFF);
      reg_check(base + LANE_STATUS, 32'h1);
      reg_check(base + CAPTURE_COUNT, 32'h0);
    end
    reg_write(12'h500 + LANE_STATUS, 32'hFFFF_FFFF);
    reg_write(12'h500 + OVERRUN_COUNT, 32'hFFFF_FFFF);
    reg_check(12'h500 + LANE_STATUS, 32'h1);
    reg_check(12'h500 + OVERRUN_COUNT, 32'h0);
    reg_check(12'h500 + WP_ENABLE, 32'h0);
    for (int w = 0; w < W; w++) begin
      bit [11:0] watch = 12'h500 + 12'(32 * w);
      reg_write(watch + WP_SELECT, 32'hFFFF_FFE0 | 32'(w + 20));
      reg_write(watch + WP_VALUE_LO, $urandom());
      reg_write(watch + WP_VALUE_HI, $urandom());
      reg_write(watch + WP_MASK_LO, $urandom());
      reg_write(watch + WP_MASK_HI, $urandom());
    end
    for (int w = 0; w < W; w++) begin
      bit [11:0] watch = 12'h500 + 12'(32 * w);
      reg_check(watch + WP_SELECT, model_read(watch + WP_SELECT));
      if (w == W - 1) begin
        for (int field = 1; field < 5; field++) begin
          reg_check(watch + WP_SELECT + 12'(4 * field), model_read(watch + WP_SELECT + 12'(4 * field)));
        end
      end else begin
        reg_check(watch + WP_VALUE_LO + 12'(4 * (w % 4)), model_read(watch + WP_VALUE_LO + 12'(4 * (w % 4))));
      end
    end
    reg_write(12'h500 + WP_ENABLE, 32'hFFFF_FFFF);
    reg_check(12'h500 + WP_ENABLE, 32'((1 << W) - 1));
    reg_write(12'h500 + WP_ENABLE, 32'h0);

    // every undefined offset of the engine and of one lane
    for (int offset = 0; offset < 256; offset += 4) begin
      for (int region = 0; region < 2; region++) begin
        bit [11:0] address = 12'(region * 12'h300 + offset);
        bit [31:0] data_seen;
        bit        error;
        bit        aborted;
        if (!register_defined(address)) begin
          apb_transfer(region == 0, address, 32'h0, data_seen, error, aborted);
          if (!error) begin
            miss($sformatf("access to undefined %03h completed without apb_pslverr", address));
          end
        end
      end
    end

    // undefined offsets of other lanes, and addresses above the lanes
    reg_expect_error(1'b0, 12'h900, "beyond the lanes");
    reg_expect_error(1'b1, 12'hFFC, "beyond the lanes");
    reg_expect_error(1'b0, 12'h210, "undefined lane offset");
    reg_expect_error(1'b0, 12'h41C, "undefined lane offset");
    reg_expect_error(1'b1, 12'h534, "gap after a watchpoint");
    reg_expect_error(1'b0, 12'h600 + 12'(WP_SELECT) + 12'(32 * W), "watchpoint beyond W");
    reg_expect_error(1'b0, 12'h8FC, "undefined lane offset");

    // a counter read while it counts every cycle is never torn
    tap_style[3] = TAP_DRIFT;
    strobe_lanes(8'h08);
    wait_lane_cycles(3, 20);
    strobe_period[3] = 1;
    strobe_phase[3] = 0;
    for (int i = 0; i < 8; i++) begin
      int low = strobes_seen[3] - 1 - 4;
      int high;
      lane_read(3, OVERRUN_COUNT, overruns);
      high = strobes_seen[3] - 1;
      if (int'(overruns) < low || int'(overruns) > high) begin
        miss($sformatf("OVERRUN_COUNT read %0d while it counted from %0d to %0d", overruns, low, high));
      end
      if (low / 256 != high / 256) begin
        crossed++;
      end
    end
    if (crossed == 0) begin
      miss("no counter read spanned a carry out of byte 0");
    end
    lane_read(3, LANE_STATUS, data);
    if (data != 32'h2) begin
      miss($sformatf("LANE_STATUS of a full, disabled lane reads %08h", data));
    end
    strobe_period[3] = 0;
    wait_lane_cycles(3, 10);
    check_lane_counts(3, 1'b0);

    // domains in reset, and a lane reset clears its settings
    lane_write(4, WP_ENABLE, 32'h1);
    lane_reset_assert(4);
    wait_lane_cycles(4, 4);
    reg_expect_error(1'b0, 12'h500 + 12'(CAPTURE_COUNT), "lane 4 in reset");
    reg_expect_error(1'b1, 12'h500 + 12'(WP_ENABLE), "lane 4 in reset");
    lane_reset_release(4);
    #(100.0);
    reg_check(12'h500 + 12'(WP_ENABLE), 32'h0);
    reg_check(12'h500 + 12'(WP_SELECT), 32'h0);
    reg_check(12'h500 + 12'(WP_MASK_HI) + 12'(32 * (W - 1)), 32'h0);
    swp_reset_assert();
    #(30.0);
    reg_expect_error(1'b0, SNAPSHOT_COUNT, "swp_clk in reset");
    reg_expect_error(1'b1, LANE_ENABLE, "swp_clk in reset");
    reg_check(ID, 32'h5CE0_0800 + W);
    reg_check(12'h100 + 12'(LANE_STATUS), 32'h1);
    swp_reset_release();
    wait_bucket_clear();
    reg_check(SWEEP_TIMEOUT, 32'h1000);
  endtask

  task automatic run_backpressure();
    bit [31:0] status;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] overruns_before;
    bit [31:0] overruns_after;
    bit [31:0] drain;

    configure(8'hFF, 16'h0);
    expect_loaded = 8'hFF;
    expect_all_delivered = 1'b1;
    ready_mode = READY_HIGH;
    lanes_periodic(8, TAP_DRIFT);
    wait_snapshots(snapshots_done + 3, 3000.0, "before the stall");

    // both buffers fill, then the sweeper and the lanes wait
    ready_mode = READY_LOW;
    #(1500.0);
    reg_read(STATUS, status);
    if (status[2:1] != 2'b11 || status[15:8] != 8'hFF) begin
      miss($sformatf("STATUS during the stall reads %08h, expected both buffers and all lanes ready", status));
    end
    reg_read(SNAPSHOT_COUNT, count_before);
    lane_read(6, OVERRUN_COUNT, overruns_before);
    #(300.0);
    reg_read(SNAPSHOT_COUNT, count_after);
    lane_read(6, OVERRUN_COUNT, overruns_after);
    if (count_after != count_before) begin
      miss($sformatf("SNAPSHOT_COUNT moved from %0d to %0d with no free buffer", count_before, count_after));
    end
    if (overruns_after <= overruns_before) begin
      miss("lane 6 counted no overruns during the stall");
    end

    ready_mode = READY_TOGGLE;
    wait_snapshots(snapshots_done + 4, 5000.0, "ready toggling");
    ready_mode = READY_RANDOM;
    wait_snapshots(snapshots_done + 4, 5000.0, "ready random");
    ready_mode = READY_BURST;
    wait_snapshots(snapshots_done + 4, 5000.0, "ready in bursts");
    ready_mode = READY_LOW;
    #(400.0);
    ready_mode = READY_HIGH;
    wait_snapshots(snapshots_done + 3, 3000.0, "after the stall");

    stop_strobes();
    expect_loaded = -1;
    reg_write(SWEEP_TIMEOUT, 32'd64);
    wait_quiet(600.0, 4000.0);
    reg_read(DRAIN_MAX, drain);
    if (drain > 208) begin
      miss($sformatf("DRAIN_MAX is %0d under backpressure", drain));
    end
    check_buffers_free("after the stalls");
    for (int n = 0; n < LANES; n++) begin
      check_lane_counts(n, 1'b1);
    end

    // every lane strobed faster than the drain
    run_sustained_strobes();
  endtask

  // Lanes that are loaded together re-arm together, so under strobes that all lanes see alike
  // every snapshot holds one strobe number. This needs equal strobe counts at the start.
  task automatic run_sustained_strobes();
    int      start_count;
    realtime deadline;

    for (int n = 1; n < LANES; n++) begin
      if (strobes_seen[n] != strobes_seen[0]) begin
        miss($sformatf("lane %0d starts with %0d strobes, lane 0 with %0d", n, strobes_seen[n], strobes_seen[0]));
      end
    end
    configure(8'hFF, 16'h0);
    expect_loaded = 8'hFF;
    expect_all_delivered = 1'b1;
    expect_agreement = 1'b1;
    ready_mode = READY_HIGH;

    // strobes held high from one edge on
    lanes_periodic(1, TAP_DRIFT);
    wait_snapshots(snapshots_done + 12, 6000.0, "sustained strobes");
    stop_strobes();

    // all lanes strobed together, 37 to 112 cycles apart
    start_count = snapshots_done;
    deadline = $realtime + 15000.0;
    while (snapshots_done < start_count + 30 && $realtime < deadline) begin
      strobe_lanes(8'hFF);
      wait_lane_cycles(0, $urandom_range(37, 112));
    end
    if (snapshots_done < start_count + 30) begin
      miss($sformatf("%0d of 30 snapshots under strobes at random intervals", snapshots_done - start_count));
    end

    // let stragglers out with a short timeout
    expect_loaded = -1;
    reg_write(SWEEP_TIMEOUT, 32'd64);
    wait_quiet(600.0, 4000.0);
    expect_all_delivered = 1'b0;
    expect_agreement = 1'b0;
    check_buffers_free("after the sustained strobes");
    for (int n = 0; n < LANES; n++) begin
      check_lane_counts(n, 1'b1);
    end
  endtask

  task automatic run_lanes();
    bit [7:0] masks [3] = '{8'h5A, 8'h81, 8'hFF};
    realtime  strobe_time;
    int       start_count;

    // enable masks, every enabled lane strobed once
    ready_mode = READY_HIGH;
    for (int n = 0; n < LANES; n++) begin
      tap_style[n] = TAP_DRIFT;
    end
    foreach (masks[i]) begin
      configure(masks[i], 16'h0);
      expect_loaded = masks[i];
      expect_all_delivered = 1'b1;
      start_count = snapshots_done;
      strobe_lanes(8'hFF);
      wait_snapshots(start_count + 1, 3000.0, $sformatf("lanes %b", masks[i]));
      wait_quiet(400.0, 3000.0);
    end

    // lane 6 never strobed: timeout 0 waits for it
    configure(8'hFF, 16'h0);
    expect_loaded = -1;
    start_count = snapshots_done;
    strobe_lanes(8'hBF);
    #(1500.0);
    if (snapshots_done != start_count) begin
      miss("a snapshot started without lane 6 while the timeout was 0");
    end
    reg_check(STATUS, 32'h0000_BF01);

    // with a timeout the others go without it
    reg_write(SWEEP_TIMEOUT, 32'd200);
    wait_snapshots(start_count + 1, 3000.0, "sweep timeout");
    if (last_loaded != 8'hBF) begin
      miss($sformatf("the timed-out snapshot loaded lanes %b, expected %b", last_loaded[7:0], 8'hBF));
    end
    #(50.0);
    strobe_time = $realtime;
    strobe_lanes(8'hBF);
    wait_snapshots(start_count + 2, 3000.0, "second timeout");
    // the first line leaves once the whole snapshot is in its buffer, so allow a drain after the timeout
    if (first_line_time - strobe_time < 200 * swp_period || first_line_time - strobe_time > 520 * swp_period) begin
      miss($sformatf("the timeout snapshot came %0.1f ns after the strobes, expected 200 to 520 cycles", first_line_time - strobe_time));
    end
    if (last_loaded != 8'hBF) begin
      miss($sformatf("the timed-out snapshot loaded lanes %b, expected %b", last_loaded[7:0], 8'hBF));
    end

    // strobes faster than the drain, on different grids so lanes take different strobes
    for (int n = 0; n < LANES; n++) begin
      strobe_phase[n] = 0;
      strobe_period[n] = 5 + 2 * n;
    end
    wait_snapshots(snapshots_done + 10, 6000.0, "uneven strobes");
    if (disagree_seen == 0 || agree_seen == 0) begin
      miss($sformatf("%0d snapshots flagged disagreeing strobes and %0d agreeing", disagree_seen, agree_seen));
    end
    stop_strobes();
    wait_quiet(800.0, 4000.0);
    check_buffers_free("after the uneven strobes");
    for (int n = 0; n < LANES; n++) begin
      check_lane_counts(n, 1'b1);
    end

    // The timeout of a lane that is ready again while a snapshot drains starts only when the
    // drain ends. Lane 2 is ready early in the drain of the eight-lane snapshot and lane 5
    // about 50 cycles after the drain, inside the timeout of 100, so the next snapshot holds
    // both. Its strobe at 310 ns sits inside the 250 to 375 ns in which only a timeout started
    // at the end of the drain gives that result.
    reg_write(SWEEP_TIMEOUT, 32'd100);
    start_count = snapshots_done;
    expect_loaded = 8'hFF;
    strobe_time = $realtime;
    strobe_lanes(8'hFF);
    #(60.0);
    strobe_lanes(8'h04);
    #(60.0);
    strobe_lanes(8'h04);
    #(strobe_time + 310.0 - $realtime);
    strobe_lanes(8'h20);
    wait_snapshots(start_count + 1, 3000.0, "before the late lane");
    expect_loaded = 8'h24;
    wait_snapshots(start_count + 2, 3000.0, "with the late lane");
    expect_loaded = -1;
    wait_quiet(300.0, 3000.0);
  endtask

  task automatic after_lane_reset(int n);
    bit [31:0] status;
    bit [31:0] captures;
    bit [31:0] overruns;
    bit        error;
    bit        aborted;

    // strobes and an access from the first cycle after the reset
    fork
      begin
        lane_reset_release(n);
        forced_strobes[n] = 4;
        strobes_seen[n] = 0;
      end
      begin
        wait (lane_rst_n[n] === 1'b1);
        apb_transfer(1'b0, 12'h100 * (n + 1) + 12'(LANE_STATUS), 32'h0, status, error, aborted);
        if (!error && status[0] && status[1]) begin
          miss($sformatf("lane %0d status %08h right after its reset", n, status));
        end
      end
    join
    wait_lane_cycles(n, 8);
    lane_read(n, CAPTURE_COUNT, captures);
    lane_read(n, OVERRUN_COUNT, overruns);
    if (captures != 0 || overruns < 1 || overruns > 3) begin
      miss($sformatf("lane %0d took %0d captures and %0d overruns from four strobes after its reset", n, captures, overruns));
    end
    strobes_seen[n] = int'(captures + overruns);
  endtask

  task automatic run_lane_reset();
    ready_mode = READY_RANDOM;
    configure(8'hFF, 16'd150);
    lanes_periodic(8, TAP_DRIFT);
    wait_snapshots(snapshots_done + 2, 3000.0, "before the resets");

    // each lane alone, in mid-traffic, lane 3 with a read in flight
    for (int n = 0; n < LANES; n++) begin
      #(37.0 * (n + 1));
      if (n == 3) begin
        fork
          begin
            bit [31:0] data;
            bit        error;
            bit        aborted;
            apb_transfer(1'b0, 12'h400 + 12'(CAPTURE_COUNT), 32'h0, data, error, aborted);
            if (!error) begin
              miss("a lane read cut by the lane reset completed without apb_pslverr");
            end
          end
          begin
            #(apb_period * 3.0);
            lane_reset_assert(n);
          end
        join
      end else begin
        lane_reset_assert(n);
      end
      forced_strobes[n] = 6;
      wait_lane_cycles(n, 10 + 3 * n);
      lane_reset_release(n);
    end
    wait_snapshots(snapshots_done + 3, 3000.0, "after the resets");

    // between capture and load: no buffer is free, so lane 2 waits full
    ready_mode = READY_LOW;
    #(1200.0);
    stop_strobes();
    strobe_lanes(8'h04);
    wait_lane_cycles(2, 20);
    lane_reset_assert(2);
    wait_lane_cycles(2, 6);
    ready_mode = READY_HIGH;
    lane_reset_release(2);
    wait_quiet(600.0, 4000.0);

    // at the transfer: lane 5 is the last to fill, then reset a few cycles later
    ready_mode = READY_HIGH;
    for (int delay = 1; delay <= 12; delay++) begin
      strobe_lanes(8'hDF);
      wait_lane_cycles(5, 6);
      strobe_lanes(8'h20);
      wait_lane_cycles(5, delay);
      lane_reset_assert(5);
      wait_lane_cycles(5, 5);
      after_lane_reset(5);
      wait_quiet(300.0, 3000.0);
    end

    // the lane works again
    expect_loaded = 8'hFF;
    strobe_lanes(8'hFF);
    wait_snapshots(snapshots_done + 1, 3000.0, "after the transfer resets");
    wait_quiet(300.0, 3000.0);
    check_buffers_free("after the lane resets");
    for (int n = 0; n < LANES; n++) begin
      if (delivered_count[n] == 0) begin
        miss($sformatf("lane %0d was never delivered", n));
      end
      check_lane_counts(n, 1'b1);
    end
    if (old_captures_seen == 0 || undelivered_seen + absent_seen == 0) begin
      miss($sformatf("reset outcomes not reached: %0d old captures, %0d undelivered, %0d absent", old_captures_seen, undelivered_seen, absent_seen));
    end
  endtask

  task automatic run_swp_reset();
    bit [31:0] data;
    bit        error;
    bit        aborted;
    int        first_before;

    ready_mode = READY_RANDOM;
    configure(8'hFF, 16'h0);
    lanes_periodic(8, TAP_DRIFT);
    wait_snapshots(snapshots_done + 2, 3000.0, "before the reset");

    for (int cut = 0; cut < 3; cut++) begin
      // in mid-snapshot, with an access in flight for the second one
      wait (open_lines >= 2 + 6 * cut);
      if (cut == 1) begin
        fork
          begin
            apb_transfer(1'b0, SNAPSHOT_COUNT, 32'h0, data, error, aborted);
            if (!error) begin
              miss("an engine read cut by the swp_clk reset completed without apb_pslverr");
            end
          end
          begin
            #(apb_period * 1.5);
            swp_reset_assert();
          end
        join
      end else begin
        swp_reset_assert();
      end
      repeat (4) @(posedge swp_clk);
      reg_expect_error(1'b0, LANE_ENABLE, "swp_clk in reset");

      // a lane reset inside it waits for the sweep side
      if (cut == 2) begin
        lane_reset_assert(6);
        wait_lane_cycles(6, 6);
        lane_reset_release(6);
        wait_lane_cycles(6, 10);
        lane_read(6, LANE_STATUS, data);
        if (data[0] || !data[2]) begin
          miss($sformatf("lane 6 status %08h after its reset while swp_clk is in reset, expected flush in progress", data));
        end
      end

      // an access and strobes from the first cycle after it
      fork
        begin
          swp_reset_release();
          strobe_lanes(8'hFF);
        end
        begin
          @(posedge swp_rst_n);
          apb_transfer(1'b0, SNAPSHOT_COUNT, 32'h0, data, error, aborted);
          if (!error && data != 0) begin
            miss($sformatf("SNAPSHOT_COUNT reads %0d right after the swp_clk reset", data));
          end
        end
      join
      wait_bucket_clear();
      if (cut == 2) begin
        lane_read(6, LANE_STATUS, data);
        if (data[2]) begin
          miss($sformatf("lane 6 status %08h, its flush did not end with the swp_clk reset", data));
        end
      end
      first_before = snapshots_done;
      configure(8'hFF, 16'h0);
      wait_snapshots(first_before + 2, 3000.0, "after the swp_clk reset");
    end
    expect_loaded = -1;
    stop_strobes();
    reg_write(SWEEP_TIMEOUT, 32'd64);
    wait_quiet(600.0, 4000.0);
    reg_check(SNAPSHOT_COUNT, 32'(snapshots_in_epoch));
    check_buffers_free("after the sweep resets");

    // a reset while idle after an odd number of snapshots, so the next buffer must restart at 0
    while (snapshots_in_epoch % 2 == 0) begin
      strobe_lanes(8'hFF);
      wait_snapshots(snapshots_done + 1, 3000.0, "before the idle reset");
      wait_quiet(300.0, 3000.0);
    end
    swp_reset_assert();
    repeat (4) @(posedge swp_clk);
    swp_reset_release();
    wait_bucket_clear();
    configure(8'hFF, 16'd64);
    strobe_lanes(8'hFF);
    wait_snapshots(snapshots_done + 1, 3000.0, "after the idle reset");
    wait_quiet(300.0, 3000.0);
    check_buffers_free("after an idle sweep reset");
  endtask

  task automatic run_other_resets();
    bit [31:0] data;
    bit        error;
    bit        aborted;
    bit [31:0] old_value;
    bit [31:0] new_value;

    ready_mode = READY_RANDOM;
    configure(8'hFF, 16'h0);
    lanes_periodic(8, TAP_DRIFT);
    wait_snapshots(snapshots_done + 2, 3000.0, "before the resets");

    // apb_clk reset during a lane write
    old_value = model_read(12'h400 + 12'(WP_VALUE_LO));
    new_value = $urandom();
    fork
      begin
        apb_transfer(1'b1, 12'h400 + 12'(WP_VALUE_LO), new_value, data, error, aborted);
        if (!aborted) begin
          miss("the APB access outlived the apb_clk reset");
        end
      end
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #(4.0);
        apb_rst_n = 1'b0;
        #(3 * apb_period);
        @(posedge apb_clk);
        #(1.0);
        apb_rst_n = 1'b1;
      end
    join

    // the master shares the reset, so its first access is set up as the domain leaves reset
    @(posedge apb_clk);
    apb_transfer(1'b0, 12'h400 + 12'(WP_VALUE_LO), 32'h0, data, error, aborted);
    if (error || aborted) begin
      miss("the first access after the apb_clk reset failed");
    end else if (data != old_value && data != new_value) begin
      miss($sformatf("the write cut by the apb_clk reset left %08h", data));
    end
    wp_value_staged[3][0][31:0] = data;
    reg_check(LANE_ENABLE, 32'hFF);
    reg_check(ID, 32'h5CE0_0800 + W);
    wait_snapshots(snapshots_done + 2, 3000.0, "after the apb_clk reset");

    // xbar_clk reset
    @(posedge xbar_clk);
    #(0.2);
    xbar_rst_n = 1'b0;
    #(15.0);
    @(posedge xbar_clk);
    #(0.2);
    xbar_rst_n = 1'b1;
    #(100.0);
    @(posedge xbar_clk);
    #(0.6);
    xbar_rst_n = 1'b0;
    @(posedge xbar_clk);
    #(0.6);
    xbar_rst_n = 1'b1;
    wait_snapshots(snapshots_done + 2, 3000.0, "after the xbar_clk reset");
    if (xbar_checked < 1000) begin
      miss($sformatf("only %0d pass-through cycles checked", xbar_checked));
    end
  endtask

  task automatic run_sweep_races();
    bit [7:0]  masks [4] = '{8'h0F, 8'hF0, 8'h5A, 8'h81};
    bit [31:0] count_before;
    bit [31:0] count_after;
    realtime   strobe_time;
    int        start_count;
    int        late_in = 0;
    int        late_out = 0;
    int        delay;

    // LANE_ENABLE written at random points of back-to-back snapshots
    ready_mode = READY_HIGH;
    lanes_periodic(8, TAP_DRIFT);
    expect_all_delivered = 1'b1;
    mask_window_ns = 700.0;
    mask_check = 1'b1;
    reg_write(SWEEP_TIMEOUT, 32'h0);
    mask_write(8'hFF);
    allowed_lanes = 8'hFF;
    wait_snapshots(snapshots_done + 1, 3000.0, "before the mask writes");
    foreach (masks[i]) begin
      #($urandom_range(300, 600) * 1.0);
      mask_write(masks[i]);
      check_started("while masks change");
    end
    mask_write(8'hFF);

    // strobes in every cycle, so every load meets a strobe and every lane captures as it arms
    lanes_periodic(1, TAP_DRIFT);
    wait_snapshots(snapshots_done + 3, 3000.0, "strobes in every cycle");
    mask_check = 1'b0;

    // The stream takes one line in every five cycles, so the drain is the slowest step and the
    // last line of each snapshot waits while the other buffer fills and the sweeper waits.
    lanes_periodic(8, TAP_DRIFT);
    ready_mode = READY_SLOW;
    ready_period = 5;
    for (int k = 0; k < 3; k++) begin
      wait_snapshots(snapshots_done + 1, 6000.0, "stream taking one line in five cycles");
      check_started("with one line in five cycles");
    end
    ready_mode = READY_HIGH;
    stop_strobes();
    reg_write(SWEEP_TIMEOUT, 32'd64);
    wait_quiet(300.0, 4000.0);
    reg_write(SWEEP_TIMEOUT, 32'h0);

    // a timeout written below the cycles already counted starts the snapshot at once
    expect_loaded = 8'hBF;
    start_count = snapshots_done;
    strobe_lanes(8'hBF);
    #(600.0);
    reg_read(SNAPSHOT_COUNT, count_before);
    reg_write(SWEEP_TIMEOUT, 32'd400);
    reg_read(SNAPSHOT_COUNT, count_after);
    if (count_after != count_before + 1) begin
      miss($sformatf("SNAPSHOT_COUNT went from %0d to %0d after a timeout of 400 met about 500 cycles counted", count_before, count_after));
    end
    wait_snapshots(start_count + 1, 3000.0, "timeout written late");

    // and one written above them leaves the count running from where it stood
    reg_write(SWEEP_TIMEOUT, 32'd60000);
    wait_quiet(100.0, 3000.0);
    strobe_time = $realtime;
    strobe_lanes(8'hBF);
    #(600.0);
    reg_write(SWEEP_TIMEOUT, 32'd1000);
    #(strobe_time + 1000.0 - $realtime);
    reg_read(SNAPSHOT_COUNT, count_before);
    #(strobe_time + 1500.0 - $realtime);
    reg_read(SNAPSHOT_COUNT, count_after);
    if (count_before != count_after - 1) begin
      miss($sformatf("SNAPSHOT_COUNT read %0d and %0d around a timeout of 1000 cycles written 500 cycles into the wait",
                     count_before, count_after));
    end
    wait_snapshots(start_count + 2, 3000.0, "timeout written early");
    wait_quiet(100.0, 3000.0);
    expect_loaded = -1;

    // Lane 2 is strobed one lane_clk cycle later or earlier at each step until the sweeper has
    // been seen both to take it and to leave it, so the last two steps straddle the expiry cycle.
    reg_write(SWEEP_TIMEOUT, 32'd60);
    delay = RACE_DELAY;
    for (int step = 0; step < 16 && (late_in == 0 || late_out == 0); step++) begin
      start_count = snapshots_done;
      strobe_lanes(8'hFB);
      wait_lane_cycles(2, delay);
      strobe_lanes(8'h04);
      wait_snapshots(start_count + 1, 3000.0, "timeout against a ready lane");
      if (last_loaded == 8'hFF) begin
        late_in++;
      end else if (last_loaded == 8'hFB) begin
        late_out++;
        wait_snapshots(start_count + 2, 3000.0, "the lane left for the next snapshot");
        if (last_loaded != 8'h04) begin
          miss($sformatf("the snapshot after the timeout loaded lanes %b, expected lane 2 alone", last_loaded[7:0]));
        end
      end else begin
        miss($sformatf("the timed-out snapshot loaded lanes %b", last_loaded[7:0]));
      end
      wait_quiet(100.0, 3000.0);
      delay += late_out == 0 ? 1 : -1;
    end
    if (late_in == 0 || late_out == 0) begin
      miss($sformatf("lane 2 was taken %0d times and left %0d times at the timeout", late_in, late_out));
    end

    check_buffers_free("after the races");
    for (int n = 0; n < LANES; n++) begin
      check_lane_counts(n, 1'b1);
    end
  endtask

  task automatic run_watch_races();
    bit [W-1:0] all_on = '1;
    bit [W-1:0] half = '0;

    for (int w = 0; w < W; w += 2) begin
      half[w] = 1'b1;
    end
    configure(8'h00, 16'h0);
    for (int n = 0; n < LANES; n++) begin
      tap_style[n] = TAP_RACE;
    end

    // Settings start at zero, so an enabled watchpoint hits in every cycle. Writes to its
    // staged settings then land in cycles of hits and must change nothing.
    for (int n = 0; n < LANES; n++) begin
      watch_write_checked(n, WP_ENABLE, 32'(all_on));
      for (int w = 0; w < W; w++) begin
        bit [7:0] base = 8'(32 * w);
        watch_write_checked(n, WP_MASK_LO + base, $urandom() | 32'h0000_0101);
        if ((w + n) % 2 == 0) begin
          watch_write_checked(n, WP_SELECT + base, 32'((3 * w + n) % (TAP_WORDS + 4)));
        end else begin
          watch_write_checked(n, WP_VALUE_LO + base, $urandom());
        end
      end

      // half disabled takes its staged settings, and the others hold theirs when all are on again
      watch_write_checked(n, WP_ENABLE, 32'(half));
      watch_write_checked(n, WP_MASK_HI + 8'(32 * (n % W)), $urandom() | 32'h8000_0000);
      watch_write_checked(n, WP_ENABLE, 32'(all_on));
      watch_write_checked(n, WP_ENABLE, 32'(~half));
      watch_write_checked(n, WP_ENABLE, 32'(all_on));
      wait_lane_cycles(n, 20);
    end
    if (window_switches < 4 * LANES || window_before == 0) begin
      miss($sformatf("%0d enable writes were seen to land, and %0d cycles showed the settings before a write",
                     window_switches, window_before));
    end
  endtask

  // a strobe at one of the first four edges after the reset, and an access in the first apb_clk cycle
  task automatic lane_reset_edges(int n, int edge_number, bit write);
    bit [11:0] base = 12'h100 * (n + 1);
    bit [31:0] data;
    bit [31:0] captures;
    bit [31:0] overruns;
    bit        error;
    bit        aborted;
    bit        written;

    lane_reset_assert(n);
    wait_lane_cycles(n, 6 + n);
    fork
      begin
        wait_lane_cycles(n, 1);
        #0.1;
        lane_rst_n[n] = 1'b1;
        lane_quiet[n] = 1000;
        if (edge_number > 1) begin
          wait_lane_cycles(n, edge_number - 1);
        end
        forced_strobes[n] = 1;
      end
      begin
        wait (lane_rst_n[n] === 1'b1);
        if (write) begin
          apb_transfer(1'b1, base + 12'(WP_SELECT), 32'h15, data, error, aborted);
          written = !error && !aborted;
        end else begin
          apb_transfer(1'b0, base + 12'(LANE_STATUS), 32'h0, data, error, aborted);
          if (!error && data != 32'h1) begin
            miss($sformatf("lane %0d status %08h in the first access after its reset, expected armed", n, data));
          end
        end
      end
    join

    wait_lane_cycles(n, 10);
    lane_read(n, CAPTURE_COUNT, captures);
    lane_read(n, OVERRUN_COUNT, overruns);
    if (captures != 0 || (edge_number < 3 && overruns != 0) || (edge_number == 3 && overruns > 1)
        || (edge_number == 4 && overruns != 1)) begin
      miss($sformatf("lane %0d counts %0d captures and %0d overruns for a strobe at edge %0d after its reset",
                     n, captures, overruns, edge_number));
    end
    if (write) begin
      lane_read(n, WP_SELECT, data);
      if (data != (written ? 32'h15 : 32'h0)) begin
        miss($sformatf("lane %0d WP_SELECT reads %08h after a %s write in the first cycle after its reset",
                       n, data, written ? "completed" : "refused"));
      end
      if (written) begin
        model_write(base + 12'(WP_SELECT), 32'h15);
      end
    end
    strobes_seen[n] = int'(overruns);
    lane_quiet[n] = 0;
  endtask

  task automatic run_reset_edges();
    bit [31:0] data;
    bit        error;
    bit        aborted;
    int        start_count;
    int        old_before;
    bit [31:0] old_value = 32'h1234_5678;
    bit [31:0] new_value = 32'hCAFE_0001;

    // every lane reset alone in mid-traffic
    ready_mode = READY_RANDOM;
    configure(8'hFF, 16'd150);
    lanes_periodic(8, TAP_DRIFT);
    wait_snapshots(snapshots_done + 2, 3000.0, "before the resets");
    for (int n = 0; n < LANES; n++) begin
      #(29.0 * (n + 1));
      lane_reset_edges(n, 1 + n % 4, n % 2 == 1);
    end
    wait_snapshots(snapshots_done + 3, 3000.0, "after the resets");
    stop_strobes();
    wait_quiet(600.0, 4000.0);

    // lane 4 is drained last, so a reset after the load leaves its chain waiting to start
    reg_write(SWEEP_TIMEOUT, 32'h0);
    ready_mode = READY_HIGH;
    expect_loaded = 8'hFF;
    expect_all_delivered = 1'b1;
    old_before = old_captures_seen;
    start_count = snapshots_done;
    strobe_lanes(8'hFF);
    #(40.0);
    lane_reset_assert(4);
    wait_lane_cycles(4, 6);
    lane_reset_release(4);
    wait_snapshots(start_count + 1, 3000.0, "lane reset after the load");
    if (old_captures_seen == old_before) begin
      miss("lane 4 did not deliver the capture loaded before its reset");
    end
    wait_quiet(300.0, 3000.0);
    strobe_lanes(8'hFF);
    wait_snapshots(start_count + 2, 3000.0, "after the lane reset at the load");
    wait_quiet(300.0, 3000.0);
    expect_loaded = -1;
    expect_all_delivered = 1'b0;

    // a lane reset of one lane_clk cycle cuts a write, which leaves the new value or the reset value
    reg_write(12'h200 + 12'(WP_VALUE_LO), old_value);
    fork
      begin
        apb_transfer(1'b1, 12'h200 + 12'(WP_VALUE_LO), new_value, data, error, aborted);
        if (!error) begin
          miss("a lane write cut by a one-cycle lane reset completed without apb_pslverr");
        end
      end
      begin
        #(apb_period * 2.5);
        wait_lane_cycles(1, 1);
        #0.1;
        lane_rst_n[1] = 1'b0;
        lane_epoch[1]++;
        strobes_seen[1] = 0;
        record_pending[1] = 1'b0;
        watch_clear(1);
        wp_holdoff[1] = 3;
        wait_lane_cycles(1, 1);
        #0.1;
        lane_rst_n[1] = 1'b1;
      end
    join
    #(100.0);
    lane_read(1, WP_VALUE_LO, data);
    if (data != 32'h0 && data != new_value) begin
      miss($sformatf("lane 1 WP_VALUE_LO reads %08h after a cut write of %08h", data, new_value));
    end
    wp_value_staged[1][0][31:0] = data;

    // a swp_clk reset over one edge cuts an engine read
    fork
      begin
        apb_transfer(1'b0, SNAPSHOT_COUNT, 32'h0, data, error, aborted);
        if (!error) begin
          miss("an engine read cut by a one-cycle swp_clk reset completed without apb_pslverr");
        end
      end
      begin
        #(apb_period * 2.5);
        swp_reset_assert();
        swp_reset_release();
      end
    join
    wait_bucket_clear();
    reg_check(LANE_ENABLE, 32'h0);
    configure(8'hFF, 16'd64);
    strobe_lanes(8'hFF);
    wait_snapshots(snapshots_done + 1, 3000.0, "after the one-cycle swp_clk reset");
    wait_quiet(300.0, 3000.0);
    check_buffers_free("after the reset edges");
    for (int n = 0; n < LANES; n++) begin
      check_lane_counts(n, 1'b1);
    end

    // a lane reset ever closer to the end of a lane read
    run_reset_window();
  endtask

  // A lane reset falls ever closer to the end of a read. Once the reset falls before the edge
  // that raises apb_pready, the read must end with apb_pslverr.
  task automatic run_reset_window();
    bit [11:0] address = 12'h700 + 12'(WP_VALUE_LO);
    bit [31:0] pattern;
    bit [31:0] data;
    bit        error;
    bit        aborted;
    realtime   begin_time;
    realtime   end_time;
    realtime   reset_time;
    realtime   length;

    reg_write(address, 32'h0);
    @(posedge apb_clk);
    begin_time = $realtime;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted);
    length = $realtime - apb_delay - begin_time;

    for (real lead = 40.0; lead >= 0.0; lead -= 2.5) begin
      pattern = $urandom() | 32'h1;
      reg_write(address, pattern);
      @(posedge apb_clk);
      begin_time = $realtime;
      fork
        begin
          apb_transfer(1'b0, address, 32'h0, data, error, aborted);
          end_time = $realtime - apb_delay;
        end
        begin
          #(length - lead);
          reset_time = $realtime;
          lane_rst_n[6] = 1'b0;
          lane_epoch[6]++;
          strobes_seen[6] = 0;
          record_pending[6] = 1'b0;
          watch_clear(6);
          wp_holdoff[6] = 3;
        end
      join
      if (!error && end_time - reset_time > 3.0 * apb_period) begin
        miss($sformatf("a read completed without apb_pslverr %0.1f ns after lane 6 entered reset", end_time - reset_time));
      end else if (!error && data != pattern) begin
        miss($sformatf("a read completed without apb_pslverr returned %08h, expected %08h from before the reset", data, pattern));
      end
      wait_lane_cycles(6, 4);
      lane_rst_n[6] = 1'b1;
      lane_quiet[6] = 6;
      #(60.0);
    end
  endtask

  // Every bench variable is set at time zero, because gate-level runs start them at random values.
  function automatic void initialize();
    misses = 0;
    checks_on = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      lane_cycle[n] = 0;
      lane_epoch[n] = 1;
      lane_quiet[n] = 0;
      strobes_seen[n] = 0;
      strobe_period[n] = 0;
      strobe_phase[n] = 0;
      strobe_requests[n] = 0;
      forced_strobes[n] = 0;
      record_pending[n] = 1'b0;
      record_number[n] = 0;
      tap_style[n] = TAP_HOLD;
      wp_busy[n] = 0;
      wp_holdoff[n] = 0;
      hits_seen[n] = 0;
      for (int w = 0; w < W; w++) begin
        watch_hits[n][w] = 0;
        near_bit[n][w] = 0;
      end
      last_epoch[n] = 1;
      last_swp_epoch[n] = 0;
      last_captures[n] = 0;
      last_overruns[n] = 0;
      delivered_count[n] = 0;
      watch_clear(n);
      for (int j = 0; j < TAP_WORDS; j++) begin
        tap_words[n][j] = {$urandom(), $urandom()};
      end
      for (int i = 0; i < 4; i++) begin
        tap_history[n][i] = '0;
      end
      for (int parity = 0; parity < 2; parity++) begin
        for (int slot = 0; slot < RING; slot++) begin
          capture_epoch[n][parity][slot] = -1;
          capture_number[n][parity][slot] = -1;
        end
      end
    end
    foreach (alphabet[i]) begin
      alphabet[i] = {$urandom(), $urandom()};
    end
    hit_cycles_checked = 0;
    for (int i = 0; i < 4; i++) begin
      xbar_history[i] = '0;
    end
    xbar_cycle = 0;
    xbar_low_edges = 0;
    xbar_high_edges = 0;
    xbar_checked = 0;
    snapshot_lines.delete();
    open_lines = 0;
    snapshots_done = 0;
    snapshots_in_epoch = 0;
    lines_seen = 0;
    swp_epoch = 0;
    swp_low_edges = 0;
    first_line_time = 0;
    ready_mode = READY_HIGH;
    ready_burst = 0;
    hold_valid = 1'b0;
    hold_data = '0;
    hold_last = 1'b0;
    allowed_lanes = 8'h00;
    enable_mask = 8'h00;
    expect_loaded = -1;
    expect_all_delivered = 1'b0;
    expect_agreement = 1'b0;
    disagree_seen = 0;
    agree_seen = 0;
    last_loaded = 0;
    old_captures_seen = 0;
    undelivered_seen = 0;
    absent_seen = 0;
    apb_busy = 1'b0;
    apb_accesses = 0;
    ready_period = 2;
    mask_values.delete();
    mask_from.delete();
    mask_until.delete();
    mask_check = 1'b0;
    mask_window_ns = 0.0;
    window_before = 0;
    window_switches = 0;
    for (int n = 0; n < LANES; n++) begin
      wp_window[n] = 1'b0;
      wp_switched[n] = 1'b0;
      wp_enable_next[n] = '0;
      for (int w = 0; w < W; w++) begin
        wp_select_next[n][w] = '0;
        wp_value_next[n][w] = '0;
        wp_mask_next[n][w] = '0;
        wp_select_staged_next[n][w] = '0;
        wp_value_staged_next[n][w] = '0;
        wp_mask_staged_next[n][w] = '0;
      end
    end
  endfunction

  // main

  initial begin
    string problem;
    initialize();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    problem = model_self_test();
    if (problem != "") begin
      miss({"model self-test: ", problem});
      finish_run();
    end

    fork
      begin
        #(WATCHDOG_NS);
        miss("watchdog");
        finish_run();
      end
    join_none

    start_up();
    case (test_name)
      "workload": run_workload();
      "matches": run_matches();
      "watchpoints": run_watchpoints();
      "apb": run_apb();
      "backpressure": run_backpressure();
      "lanes": run_lanes();
      "lane_reset": run_lane_reset();
      "swp_reset": run_swp_reset();
      "other_resets": run_other_resets();
      "sweep_races": run_sweep_races();
      "watch_races": run_watch_races();
      "reset_edges": run_reset_edges();
      "reset_window": run_reset_window();
      "sustained_strobes": run_sustained_strobes();
      default: miss({"unknown test ", test_name});
    endcase
    if (snapshot_lines.size() != 0) begin
      miss($sformatf("%0d lines of an unfinished snapshot", snapshot_lines.size()));
    end
    $display("%s: %0d snapshots, %0d lines, %0d hit cycles, %0d APB accesses, %0d pass-through cycles",
             test_name, snapshots_done, lines_seen, hit_cycles_checked, apb_accesses, xbar_checked);
    finish_run();
  end

endmodule
