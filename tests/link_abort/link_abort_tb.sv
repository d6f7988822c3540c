`timescale 1ps / 1ps
module link_abort_tb;
  import sce_pkg::*;

  localparam int LANE_PERIOD = 1250;
  localparam int SWEEP_PERIOD = 1176;
  localparam int APB_PERIODS[2] = '{10000, 2500};
  localparam logic [31:0] VALUE = 32'hCD402223;
  localparam logic [11:0] ENGINE_ADDRESS = 12'h010;
  localparam logic [11:0] LANE_ADDRESS = 12'h104;

  // path bounds of the constraints (ps)
  localparam int OBSERVER_BOUND = 1000;
  localparam int ENGINE_RESET_BOUND = 1000;
  localparam int LANE_RESET_BOUND = 850 + 300;
  localparam int ENGINE_REQUEST_BOUND = 1176;
  localparam int LANE_REQUEST_BOUND = 950 + 300;
  localparam int ANSWER_BOUND = 2000;

  // sweep steps
  localparam int PHASES = 8;
  localparam int DELAY_STEPS = 3;
  localparam int LEAD_FIRST = -1000;
  localparam int LEAD_LAST = 4500;
  localparam int LEAD_STEP = 125;
  localparam int LATE_FIRST = -1250;
  localparam int LATE_LEADS = 7;
  localparam int LATE_STEP = 250;
  localparam int WAIT_LIMIT = 100;

  // clocks
  int apb_period = APB_PERIODS[0];
  logic apb_clk = 1'b0;

  always begin
    #(apb_period / 2);
    apb_clk = 1'b1;
    #(apb_period / 2);
    apb_clk = 1'b0;
  end

  // A target clock rises at its origin plus whole periods. A new origin
  // stretches one low phase, so the clock never has a short pulse.
  longint swp_origin = 0;
  longint lane_origin = 0;
  logic swp_clk = 1'b0;
  logic lane_clk = 1'b0;

  function automatic longint until_rise(longint origin, int period);
    longint offset;
    offset = ($time - origin) % period;
    if (offset < 0) begin
      offset += period;
    end
    return offset == 0 ? 0 : period - offset;
  endfunction

  always begin
    #(until_rise(swp_origin, SWEEP_PERIOD));
    swp_clk = 1'b1;
    #(SWEEP_PERIOD / 2);
    swp_clk = 1'b0;
    #(SWEEP_PERIOD - SWEEP_PERIOD / 2);
  end

  always begin
    #(until_rise(lane_origin, LANE_PERIOD));
    lane_clk = 1'b1;
    #(LANE_PERIOD / 2);
    lane_clk = 1'b0;
    #(LANE_PERIOD - LANE_PERIOD / 2);
  end

  // wire delays
  // Every path is a transport delay, so no edge is lost on a path longer
  // than the time between two changes.
  int observer_delay = 0;
  int reset_delay = 0;
  int request_delay = 0;
  int ack_delay = 0;
  int data_delay = 0;

  logic swp_rst_n = 1'b1;
  logic lane_rst_n = 1'b1;
  logic swp_observed_n = 1'b1;
  logic lane_observed_n = 1'b1;
  logic swp_sync_in_n = 1'b1;
  logic lane_sync_in_n = 1'b1;

  always @(swp_rst_n) swp_observed_n <= #(observer_delay) swp_rst_n;
  always @(lane_rst_n) lane_observed_n <= #(observer_delay) lane_rst_n;
  always @(swp_rst_n) swp_sync_in_n <= #(reset_delay) swp_rst_n;
  always @(lane_rst_n) lane_sync_in_n <= #(reset_delay) lane_rst_n;

  logic link_write;
  logic [7:0] link_addr;
  logic [31:0] link_wdata;
  logic engine_req;
  logic [LANES-1:0] lane_req;
  logic engine_req_in = 1'b0;
  logic lane_req_in = 1'b0;
  logic write_in = 1'b0;
  logic [7:0] addr_in = '0;
  logic [31:0] wdata_in = '0;

  always @(engine_req) engine_req_in <= #(request_delay) engine_req;
  always @(lane_req[0]) lane_req_in <= #(request_delay) lane_req[0];
  always @(link_write) write_in <= #(request_delay) link_write;
  always @(link_addr) addr_in <= #(request_delay) link_addr;
  always @(link_wdata) wdata_in <= #(request_delay) link_wdata;

  logic engine_ack;
  logic [7:0] engine_rdata;
  logic lane_ack;
  logic [7:0] lane_rdata;
  logic engine_ack_in = 1'b0;
  logic [7:0] engine_rdata_in = '0;
  logic lane_ack_in = 1'b0;
  logic [7:0] lane_rdata_in = '0;

  always @(engine_ack) engine_ack_in <= #(ack_delay) engine_ack;
  always @(engine_rdata) engine_rdata_in <= #(data_delay) engine_rdata;
  always @(lane_ack) lane_ack_in <= #(ack_delay) lane_ack;
  always @(lane_rdata) lane_rdata_in <= #(data_delay) lane_rdata;

  // APB block, with lane 0 as the only lane
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  sce_apb dut (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .swp_rst_n   (swp_observed_n),
    .lane_rst_n  ({{(LANES - 1){1'b1}}, lane_observed_n}),
    .link_write  (link_write),
    .link_addr   (link_addr),
    .link_wdata  (link_wdata),
    .engine_req  (engine_req),
    .engine_ack  (engine_ack_in),
    .engine_rdata(engine_rdata_in),
    .lane_req    (lane_req),
    .lane_ack    ({{(LANES - 1){1'b0}}, lane_ack_in}),
    .lane_rdata  ({{(8 * LANES - 8){1'b0}}, lane_rdata_in})
  );

  // engine target on swp_clk
  logic swp_sync_n;

  sce_reset_sync u_swp_reset_sync (
    .clk      (swp_clk),
    .rst_n_in (swp_sync_in_n),
    .rst_n_out(swp_sync_n)
  );

  sce_sweep_regs u_engine (
    .clk           (swp_clk),
    .rst_n         (swp_sync_n),
    .cfg_req       (engine_req_in),
    .cfg_write     (write_in),
    .cfg_addr      (addr_in),
    .cfg_wdata     (wdata_in),
    .cfg_ack       (engine_ack),
    .cfg_rdata     (engine_rdata),
    .lane_enable   (),
    .sweep_timeout (),
    .clear_done    (1'b1),
    .buffer_busy   (2'b00),
    .lanes_ready   ('0),
    .snapshot_count(VALUE),
    .drain_max     (9'd0)
  );

  // lane target on lane_clk
  logic lane_sync_n;
  logic reg_write;
  logic reg_read;
  logic [5:0] reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  sce_reset_sync u_lane_reset_sync (
    .clk      (lane_clk),
    .rst_n_in (lane_sync_in_n),
    .rst_n_out(lane_sync_n)
  );

  sce_cfg_target u_lane_target (
    .clk      (lane_clk),
    .rst_n    (lane_sync_n),
    .cfg_req  (lane_req_in),
    .cfg_write(write_in),
    .cfg_addr (addr_in),
    .cfg_wdata(wdata_in),
    .reg_rdata(reg_rdata),
    .cfg_ack  (lane_ack),
    .cfg_rdata(lane_rdata),
    .reg_write(reg_write),
    .reg_read (reg_read),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata)
  );

  lane_regs u_lane_regs (
    .clk          (lane_clk),
    .rst_n        (lane_sync_n),
    .reg_write    (reg_write),
    .reg_index    (reg_index),
    .reg_wdata    (reg_wdata),
    .lane_status  (3'd0),
    .capture_count(VALUE),
    .overrun_count(32'd0),
    .reg_rdata    (reg_rdata),
    .wp_enable    (),
    .wp_select    (),
    .wp_value     (),
    .wp_mask      ()
  );

  // last byte as the collecting register takes it
  longint taken_time;
  logic [7:0] taken_byte;

  always @(posedge apb_clk) begin
    if (dut.waiting && !dut.link_write && dut.active_taken && dut.link_addr[1:0] == 2'd3) begin
      taken_time = $time;
      taken_byte = dut.active_rdata;
    end
  end

  // one read
  // The target's reset is pulsed first and the target clock given its
  // phase, so every read of a point starts from the same state at the same
  // time relative to its clocks. A cut read drops the reset port at
  // start + cut_after.
  task automatic register_read(input bit engine, input int phase, input bit cut, input longint cut_after,
                               output longint start, output logic [31:0] data, output logic error,
                               output bit hung);
    int waits;

    @(posedge apb_clk);
    start = $time + 12 * apb_period;
    if (engine) begin
      swp_rst_n = 1'b0;
      swp_origin = start + phase;
    end else begin
      lane_rst_n = 1'b0;
      lane_origin = start + phase;
    end
    repeat (4) @(posedge apb_clk);
    swp_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);

    taken_time = -1;
    hung = 1'b0;
    fork
      begin
        if (cut) begin
          #(start + cut_after - $time);
          if (engine) begin
            swp_rst_n = 1'b0;
          end else begin
            lane_rst_n = 1'b0;
          end
        end
      end
      begin
        #(apb_period * 3 / 10);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_paddr = engine ? ENGINE_ADDRESS : LANE_ADDRESS;
        @(posedge apb_clk);
        #(apb_period * 3 / 10);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
          @(posedge apb_clk);
          if (apb_pready === 1'b1) begin
            break;
          end
          waits++;
          if (waits > WAIT_LIMIT) begin
            hung = 1'b1;
            break;
          end
        end
        data = apb_prdata;
        error = apb_pslverr;
        #(apb_period * 3 / 10);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    @(posedge apb_clk);
  endtask

  // results
  int reads;
  int misses;
  int group_reads[2][2];
  int group_errors[2][2];
  int group_whole[2][2];
  int group_cleared[2][2];
  int group_misses[2][2];
  bit first_miss;

  task automatic miss(int engine, int period, string text);
    misses++;
    group_misses[engine][period]++;
    if (misses <= 20) begin
      $display("link abort: MISS %s", text);
    end
    if (first_miss) begin
      $error("link abort: FAIL at the first miss");
      $finish;
    end
  endtask

  function automatic int step_delay(int bound, int step);
    return bound * step / (DELAY_STEPS - 1);
  endfunction

  function automatic string target_name(int engine);
    return engine ? "engine" : "lane 0";
  endfunction

  // sweep
  initial begin
    longint start;
    longint take_after;
    logic [31:0] data;
    logic error;
    bit hung;
    int reset_bound;
    int request_bound;
    int leads[$];

    first_miss = $test$plusargs("first_miss");
    repeat (4) @(posedge apb_clk);
    apb_rst_n = 1'b1;

    for (int engine = 0; engine < 2; engine++) begin
      reset_bound = engine ? ENGINE_RESET_BOUND : LANE_RESET_BOUND;
      request_bound = engine ? ENGINE_REQUEST_BOUND : LANE_REQUEST_BOUND;

      for (int period = 0; period < 2; period++) begin
        apb_period = APB_PERIODS[period];
        @(posedge apb_clk);

        // Resets after the edge show where the outcome turns from an error
        // to the whole value, around one apb_clk period later.
        leads.delete();
        for (int late = 0; late < LATE_LEADS; late++) begin
          leads.push_back(-apb_period + LATE_FIRST + LATE_STEP * late);
        end
        for (int lead = LEAD_FIRST; lead <= LEAD_LAST; lead += LEAD_STEP) begin
          leads.push_back(lead);
        end

        for (int phase_step = 0; phase_step < PHASES; phase_step++) begin
          int phase;
          phase = (engine ? SWEEP_PERIOD : LANE_PERIOD) * phase_step / PHASES;

          for (int request_step = 0; request_step < 2; request_step++) begin
            request_delay = request_step * request_bound;

            for (int ack_step = 0; ack_step < DELAY_STEPS; ack_step++) begin
              string setting;
              ack_delay = step_delay(ANSWER_BOUND, ack_step);
              setting = $sformatf("%s, apb_clk %0d ps, phase %0d ps, request %0d ps, ack %0d ps",
                                  target_name(engine), apb_period, phase, request_delay, ack_delay);

              // read without a reset, for the time of the last byte's edge
              observer_delay = 0;
              reset_delay = 0;
              data_delay = 0;
              register_read(engine, phase, 1'b0, 0, start, data, error, hung);
              if (hung || error !== 1'b0 || data !== VALUE || taken_time < 0) begin
                miss(engine, period, $sformatf("%s: the read without a reset returned %h, pslverr %b",
                                               setting, data, error));
                continue;
              end
              take_after = taken_time - start;

              for (int observer_step = 0; observer_step < DELAY_STEPS; observer_step++) begin
                for (int reset_step = 0; reset_step < DELAY_STEPS; reset_step++) begin
                  for (int data_step = 0; data_step < DELAY_STEPS; data_step++) begin
                    observer_delay = step_delay(OBSERVER_BOUND, observer_step);
                    reset_delay = step_delay(reset_bound, reset_step);
                    data_delay = step_delay(ANSWER_BOUND, data_step);

                    foreach (leads[index]) begin
                      string point;
                      register_read(engine, phase, 1'b1, take_after - leads[index], start, data, error, hung);
                      reads++;
                      group_reads[engine][period]++;
                      point = $sformatf("%s, observer %0d ps, reset %0d ps, data %0d ps, reset port %0d ps before the last byte's edge",
                                        setting, observer_delay, reset_delay, data_delay, leads[index]);

                      if (taken_time >= 0 && taken_byte !== VALUE[31:24]) begin
                        group_cleared[engine][period]++;
                      end

                      if (hung) begin
                        miss(engine, period, $sformatf("%s: the read never completed", point));
                      end else if ($isunknown(error)) begin
                        miss(engine, period, $sformatf("%s: apb_pslverr is %b", point, error));
                      end else if (error) begin
                        group_errors[engine][period]++;
                        if (data !== '0) begin
                          miss(engine, period, $sformatf("%s: a read with apb_pslverr returned %h", point, data));
                        end
                      end else begin
                        group_whole[engine][period]++;
                        if (data !== VALUE) begin
                          miss(engine, period, $sformatf("%s: a read completed without apb_pslverr returned %h, expected %h",
                                                         point, data, VALUE));
                        end
                      end
                    end
                  end
                end
              end
            end
          end
        end
      end
    end

    // summary
    for (int engine = 0; engine < 2; engine++) begin
      for (int period = 0; period < 2; period++) begin
        $display("link abort: %s, apb_clk %0d ps: %0d reads, %0d with pslverr, %0d with the whole value, %0d with the last byte taken cleared, %0d misses",
                 target_name(engine), APB_PERIODS[period], group_reads[engine][period],
                 group_errors[engine][period], group_whole[engine][period], group_cleared[engine][period],
                 group_misses[engine][period]);
        if (group_cleared[engine][period] == 0) begin
          miss(engine, period, $sformatf("%s, apb_clk %0d ps: no read took its last byte cleared",
                                         target_name(engine), APB_PERIODS[period]));
        end
      end
    end
    $display("link abort: %0d reads, %0d misses", reads, misses);
    if (reads == 0 || misses > 0) begin
      $error("link abort: FAIL");
    end else begin
      $display("link abort: PASS");
    end
    $finish;
  end

endmodule
