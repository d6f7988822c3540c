module lane_regs
  import sce_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                reg_write,
  input  logic [5:0]                          reg_index,
  input  logic [31:0]                         reg_wdata,
  input  logic [2:0]                          lane_status,
  input  logic [31:0]                         capture_count,
  input  logic [31:0]                         overrun_count,
  output logic [31:0]                         reg_rdata,
  output logic [WATCHPOINTS-1:0]              wp_enable,
  output logic [WATCHPOINTS-1:0][4:0]         wp_select,
  output logic [WATCHPOINTS-1:0][WORD_BITS-1:0] wp_value,
  output logic [WATCHPOINTS-1:0][WORD_BITS-1:0] wp_mask
);

  localparam logic [5:0] LANE_STATUS = 6'h00;
  localparam logic [5:0] CAPTURE_COUNT = 6'h01;
  localparam logic [5:0] OVERRUN_COUNT = 6'h02;
  localparam logic [5:0] WP_ENABLE = 6'h03;

  // watchpoint w sits at index 8 + 8w, its fields at the low three bits
  localparam logic [2:0] WP_SELECT = 3'd0;
  localparam logic [2:0] WP_VALUE_LO = 3'd1;
  localparam logic [2:0] WP_VALUE_HI = 3'd2;
  localparam logic [2:0] WP_MASK_LO = 3'd3;
  localparam logic [2:0] WP_MASK_HI = 3'd4;

  // writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp_enable <= '0;
      wp_select <= '0;
      wp_value <= '0;
      wp_mask <= '0;
    end else if (reg_write) begin
      if (reg_index == WP_ENABLE) begin
        wp_enable <= reg_wdata[WATCHPOINTS-1:0];
      end
      for (int w = 0; w < WATCHPOINTS; w++) begin
        if (reg_index[5:3] == 3'(w + 1)) begin
          case (reg_index[2:0])
            WP_SELECT: wp_select[w] <= reg_wdata[4:0];
            WP_VALUE_LO: wp_value[w][31:0] <= reg_wdata;
            WP_VALUE_HI: wp_value[w][63:32] <= reg_wdata;
            WP_MASK_LO: wp_mask[w][31:0] <= reg_wdata;
            WP_MASK_HI: wp_mask[w][63:32] <= reg_wdata;
            default: ;
          endcase
        end
      end
    end
  end

  // read decode, unlisted offsets read zero
  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      LANE_STATUS: reg_rdata[2:0] = lane_status;
      CAPTURE_COUNT: reg_rdata = capture_count;
      OVERRUN_COUNT: reg_rdata = overrun_count;
      WP_ENABLE: reg_rdata[WATCHPOINTS-1:0] = wp_enable;
      default: ;
    endcase
    for (int w = 0; w < WATCHPOINTS; w++) begin
      if (reg_index[5:3] == 3'(w + 1)) begin
        case (reg_index[2:0])
          WP_SELECT: reg_rdata[4:0] = wp_select[w];
          WP_VALUE_LO: reg_rdata = wp_value[w][31:0];
          WP_VALUE_HI: reg_rdata = wp_value[w][63:32];
          WP_MASK_LO: reg_rdata = wp_mask[w][31:0];
          WP_MASK_HI: reg_rdata = wp_mask[w][63:32];
          default: ;
        endcase
      end
    end
  end

endmodule
