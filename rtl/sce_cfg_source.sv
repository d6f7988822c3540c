module sce_cfg_source (
  input  logic clk,
  input  logic rst_n,
  input  logic target_rst_n,
  input  logic start,
  input  logic write,
  output logic done,
  output logic error,
  output logic byte_taken,
  output logic cfg_req,
  input  logic cfg_ack
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    REQUEST,
    RELEASE,
    FINISH,
    CLOSE
  } state_t;

  state_t     state;
  logic       writing;
  logic [1:0] byte_index;
  logic       target_rst_seen_n;
  logic       target_ready;
  logic       target_in_reset;
  logic       ack_seen;

  // reset observer
  // The observer asserts asynchronously, so a reset pulse of any length is
  // seen, and releases through its own two stages. One more flop samples it
  // so that the sequencer below decides on a single settled copy.
  sce_reset_sync u_observer (
    .clk      (clk),
    .rst_n_in (target_rst_n),
    .rst_n_out(target_rst_seen_n)
  );

  always_ff @(posedge clk) begin
    target_ready <= target_rst_seen_n;
  end

  assign target_in_reset = !target_ready;

  sce_sync u_ack_sync (
    .clk(clk),
    .d  (cfg_ack),
    .q  (ack_seen)
  );

  // The read byte is taken in the cycle that drops cfg_req, while the
  // target still holds it.
  assign byte_taken = state == REQUEST && ack_seen && !target_in_reset;

  // handshake sequencer
  // The last acknowledge is left to fall while idle, and a new request
  // waits for it in LAUNCH.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      writing <= 1'b0;
      byte_index <= 2'd0;
      done <= 1'b0;
      error <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            if (target_in_reset) begin
              done <= 1'b1;
              error <= 1'b1;
            end else begin
              state <= LAUNCH;
              writing <= write;
              byte_index <= 2'd0;
              error <= 1'b0;
            end
          end
        end

        LAUNCH: begin
          if (!ack_seen) begin
            cfg_req <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (ack_seen) begin
            cfg_req <= 1'b0;
            if (writing || byte_index == 2'd3) begin
              state <= FINISH;
            end else begin
              state <= RELEASE;
              byte_index <= byte_index + 2'd1;
            end
          end
        end

        RELEASE: begin
          if (!ack_seen) begin
            cfg_req <= 1'b1;
            state <= REQUEST;
          end
        end

        // A target reset can clear the last byte at any time after it
        // reaches the target's port, and nothing orders the target's paths
        // against the observer's. The constraints bound the path from the
        // reset port to the observer at 1000 ps, below one apb_clk period,
        // so a reset that cleared the byte taken at edge e has reached the
        // observer before edge e+1, target_ready has fallen at e+1, and the
        // abort rule acts at e+2. FINISH and CLOSE hold the requester busy
        // until then, whatever the order of those paths.
        FINISH: begin
          state <= CLOSE;
        end

        CLOSE: begin
          state <= IDLE;
          done <= 1'b1;
        end

        default: state <= IDLE;
      endcase

      // abort on a target reset
      if (state != IDLE && target_in_reset) begin
        state <= IDLE;
        done <= 1'b1;
        error <= 1'b1;
        cfg_req <= 1'b0;
      end
    end
  end

endmodule
