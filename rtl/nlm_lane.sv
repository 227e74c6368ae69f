module nlm_lane
  import nlm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   issue_valid,
  input  patch_t                 ref_patch,
  input  patch_t                 cand_patch,
  input  logic [CODE_BITS-1:0]   cand_code,
  input  logic [SCALE_BITS-1:0]  scale,
  output logic                   result_valid,
  output logic [WEIGHT_BITS-1:0] weight,
  output logic [WPIXEL_BITS-1:0] weighted_pixel
);

  localparam int STAGES = 9;
  localparam int SQUARE_BITS = 2 * PIXEL_BITS;
  localparam int SSD_BITS = 24;
  localparam int CODE_HALF = CODE_BITS / 2;
  localparam int PART_BITS = SSD_BITS + CODE_HALF;
  localparam int DISTANCE_BITS = 14;
  localparam int SCALED_BITS = DISTANCE_BITS + SCALE_BITS;

  if (STAGES != LANE_LATENCY) begin : latency_check
    $error("nlm_lane has %0d stages but LANE_LATENCY is %0d", STAGES, LANE_LATENCY);
  end

  logic [STAGES:1] valid;
  logic            lane_clk;

  // stage valid bits on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], issue_valid};
    end
  end

  assign result_valid = valid[STAGES];

  nlm_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (issue_valid | (|valid[STAGES-1:1])),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  // difference magnitudes
  // The window's operand and reference registers hold their values through the issue cycle, so the lane
  // takes them without a register of its own. That saves 200 flip-flops a lane.
  logic [8:0][PIXEL_BITS-1:0] magnitude;
  logic [CODE_BITS-1:0]       code_2;
  logic [SCALE_BITS-1:0]      scale_2;
  logic [PIXEL_BITS-1:0]      center_2;

  always_ff @(posedge lane_clk) begin
    if (issue_valid) begin
      for (int i = 0; i < 9; i++) begin
        logic [PIXEL_BITS:0]   forward;
        logic [PIXEL_BITS-1:0] backward;
        forward = {1'b0, ref_patch[i]} - {1'b0, cand_patch[i]};
        backward = cand_patch[i] - ref_patch[i];
        magnitude[i] <= forward[PIXEL_BITS] ? backward : forward[PIXEL_BITS-1:0];
      end
      code_2 <= cand_code;
      center_2 <= cand_patch[4];
    end
  end

  // squares
  logic [8:0][SQUARE_BITS-1:0] square;
  logic [CODE_BITS-1:0]        code_3;
  logic [SCALE_BITS-1:0]       scale_3;
  logic [PIXEL_BITS-1:0]       center_3;

  always_ff @(posedge lane_clk) begin
    if (valid[1]) begin
      for (int i = 0; i < 9; i++) begin
        square[i] <= SQUARE_BITS'(magnitude[i]) * SQUARE_BITS'(magnitude[i]);
      end
      code_3 <= code_2;
      center_3 <= center_2;
    end
  end

  // sum of squares
  logic [SSD_BITS-1:0]   ssd;
  logic [CODE_BITS-1:0]  code_4;
  logic [SCALE_BITS-1:0] scale_4;
  logic [PIXEL_BITS-1:0] center_4;

  always_ff @(posedge lane_clk) begin
    if (valid[2]) begin
      logic [SSD_BITS-1:0] total;
      total = '0;
      for (int i = 0; i < 9; i++) begin
        total = total + SSD_BITS'(square[i]);
      end
      ssd <= total;
      code_4 <= code_3;
      center_4 <= center_3;
    end
  end

  // ssd times code in two halves, low bits dropped early
  logic [SSD_BITS-1:0]   product_low;
  logic [PART_BITS-1:0]  product_high;
  logic [SCALE_BITS-1:0] scale_5;
  logic [PIXEL_BITS-1:0] center_5;

  always_ff @(posedge lane_clk) begin
    if (valid[3]) begin
      product_low <= SSD_BITS'((PART_BITS'(ssd) * PART_BITS'(code_4[CODE_HALF-1:0])) >> CODE_HALF);
      product_high <= PART_BITS'(ssd) * PART_BITS'(code_4[CODE_BITS-1:CODE_HALF]);
      center_5 <= center_4;
    end
  end

  // distance, saturated to 14 bits
  logic [DISTANCE_BITS-1:0] distance;
  logic [SCALE_BITS-1:0]    scale_6;
  logic [PIXEL_BITS-1:0]    center_6;

  always_ff @(posedge lane_clk) begin
    if (valid[4]) begin
      logic [PART_BITS-1:0] upper_sum;
      logic [SSD_BITS-1:0]  quotient;
      upper_sum = product_high + PART_BITS'(product_low);
      quotient = SSD_BITS'(upper_sum >> CODE_HALF);
      if (|quotient[SSD_BITS-1:DISTANCE_BITS]) begin
        distance <= '1;
      end else begin
        distance <= quotient[DISTANCE_BITS-1:0];
      end
      center_6 <= center_5;
    end
  end

  // scale through the stages
  // The scale holds for a whole frame, so each stage loads it only where it differs from the stage before. Loading
  // an equal value changes nothing, and the stages' clock gates then stay shut. The reset gives the comparison a
  // known value, without which a four-state simulation from X never loads the stage.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_2 <= '0;
    end else if (issue_valid && scale_2 != scale) begin
      scale_2 <= scale;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_3 <= '0;
    end else if (valid[1] && scale_3 != scale_2) begin
      scale_3 <= scale_2;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_4 <= '0;
    end else if (valid[2] && scale_4 != scale_3) begin
      scale_4 <= scale_3;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_5 <= '0;
    end else if (valid[3] && scale_5 != scale_4) begin
      scale_5 <= scale_4;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_6 <= '0;
    end else if (valid[4] && scale_6 != scale_5) begin
      scale_6 <= scale_5;
    end
  end

  // scaled distance, table index and fraction
  logic [5:0]            index;
  logic [7:0]            fraction_7;
  logic                  beyond;
  logic [PIXEL_BITS-1:0] center_7;

  always_ff @(posedge lane_clk) begin
    if (valid[5]) begin
      logic [SCALED_BITS-1:0] scaled;
      scaled = SCALED_BITS'(distance) * SCALED_BITS'(scale_6);
      index <= scaled[13:8];
      fraction_7 <= scaled[7:0];
      beyond <= |scaled[SCALED_BITS-1:14];
      center_7 <= center_6;
    end
  end

  // table lookup
  logic [WEIGHT_BITS-1:0] table_upper;
  logic [WEIGHT_BITS-1:0] table_lower;
  logic [WEIGHT_BITS-1:0] upper;
  logic [WEIGHT_BITS-1:0] step;
  logic [7:0]             fraction_8;
  logic [PIXEL_BITS-1:0]  center_8;

  nlm_weight_table u_weight_table (
    .index(index),
    .upper(table_upper),
    .lower(table_lower)
  );

  always_ff @(posedge lane_clk) begin
    if (valid[6]) begin
      if (beyond) begin
        upper <= '0;
        step <= '0;
      end else begin
        upper <= table_upper;
        step <= table_upper - table_lower;
      end
      fraction_8 <= fraction_7;
      center_8 <= center_7;
    end
  end

  // linear interpolation
  logic [WEIGHT_BITS-1:0] weight_9;
  logic [PIXEL_BITS-1:0]  center_9;

  always_ff @(posedge lane_clk) begin
    if (valid[7]) begin
      // the low ones make the single subtraction floor the product, not the difference
      weight_9 <= WEIGHT_BITS'(({upper, 8'hff} - (WEIGHT_BITS+8)'(step) * (WEIGHT_BITS+8)'(fraction_8)) >> 8);
      center_9 <= center_8;
    end
  end

  // weight and weighted pixel
  always_ff @(posedge lane_clk) begin
    if (valid[8]) begin
      weight <= weight_9;
      weighted_pixel <= WPIXEL_BITS'(weight_9) * WPIXEL_BITS'(center_9);
    end
  end

endmodule
