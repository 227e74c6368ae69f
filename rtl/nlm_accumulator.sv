module nlm_accumulator
  import nlm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   tag_valid,
  input  issue_tag_t                             tag,
  input  logic [NUM_LANES-1:0]                   lane_valid,
  input  logic [NUM_LANES-1:0][WEIGHT_BITS-1:0]  lane_weight,
  input  logic [NUM_LANES-1:0][WPIXEL_BITS-1:0]  lane_weighted,
  output logic                                   sum_valid,
  output logic [WSUM_BITS-1:0]                   weight_sum,
  output logic [PSUM_BITS-1:0]                   pixel_sum,
  output logic                                   frame_start,
  output logic                                   row_end
);

  localparam int GROUP_WEIGHT_BITS = WEIGHT_BITS + 3;
  localparam int GROUP_PIXEL_BITS = WPIXEL_BITS + 3;

  logic [LANE_LATENCY:1] tag_delay_valid;
  logic                  group_valid;
  logic                  group_last;
  logic                  unit_clk;

  // valid bits on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_delay_valid <= '0;
      group_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      tag_delay_valid <= {tag_delay_valid[LANE_LATENCY-1:1], tag_valid};
      group_valid <= tag_delay_valid[LANE_LATENCY];
      sum_valid <= group_valid & group_last;
    end
  end

  nlm_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (tag_valid | (|tag_delay_valid) | group_valid),
    .scan_en  (scan_en),
    .gated_clk(unit_clk)
  );

  // tags delayed to meet the lane results
  issue_tag_t tag_delay [1:LANE_LATENCY];

  always_ff @(posedge unit_clk) begin
    if (tag_valid) begin
      tag_delay[1] <= tag;
    end
    for (int i = 2; i <= LANE_LATENCY; i++) begin
      if (tag_delay_valid[i-1]) begin
        tag_delay[i] <= tag_delay[i-1];
      end
    end
  end

  // sums over each frame's lanes
  issue_tag_t                   result_tag;
  logic [2:0]                   group_slot;
  logic                         group_first;
  logic                         group_frame_start;
  logic                         group_row_end;
  logic [GROUP_WEIGHT_BITS-1:0] current_weight;
  logic [GROUP_PIXEL_BITS-1:0]  current_pixel;
  logic [GROUP_WEIGHT_BITS-1:0] previous_weight;
  logic [GROUP_PIXEL_BITS-1:0]  previous_pixel;

  assign result_tag = tag_delay[LANE_LATENCY];

  always_ff @(posedge unit_clk) begin
    if (tag_delay_valid[LANE_LATENCY]) begin
      logic [GROUP_WEIGHT_BITS-1:0] current_weight_total;
      logic [GROUP_PIXEL_BITS-1:0]  current_pixel_total;
      logic [GROUP_WEIGHT_BITS-1:0] previous_weight_total;
      logic [GROUP_PIXEL_BITS-1:0]  previous_pixel_total;
      current_weight_total = '0;
      current_pixel_total = '0;
      previous_weight_total = '0;
      previous_pixel_total = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane < FRAME_LANES) begin
          if (lane_valid[lane]) begin
            current_weight_total = current_weight_total + GROUP_WEIGHT_BITS'(lane_weight[lane]);
            current_pixel_total = current_pixel_total + GROUP_PIXEL_BITS'(lane_weighted[lane]);
          end
        end else begin
          if (lane_valid[lane] && result_tag.temporal) begin
            previous_weight_total = previous_weight_total + GROUP_WEIGHT_BITS'(lane_weight[lane]);
            previous_pixel_total = previous_pixel_total + GROUP_PIXEL_BITS'(lane_weighted[lane]);
          end
        end
      end
      current_weight <= current_weight_total;
      current_pixel <= current_pixel_total;
      previous_weight <= previous_weight_total;
      previous_pixel <= previous_pixel_total;
      group_slot <= result_tag.slot;
      group_first <= result_tag.first;
      group_last <= result_tag.last;
      group_frame_start <= result_tag.frame_start;
      group_row_end <= result_tag.row_end;
    end
  end

  // partial sums, read, add and written back in one cycle
  logic [WSUM_BITS-1:0] partial_weight [SLOTS];
  logic [PSUM_BITS-1:0] partial_pixel [SLOTS];
  logic [WSUM_BITS-1:0] total_weight;
  logic [PSUM_BITS-1:0] total_pixel;

  always_comb begin
    logic [WSUM_BITS-1:0] base_weight;
    logic [PSUM_BITS-1:0] base_pixel;
    if (group_first) begin
      base_weight = '0;
      base_pixel = '0;
    end else begin
      base_weight = partial_weight[group_slot];
      base_pixel = partial_pixel[group_slot];
    end
    total_weight = base_weight + WSUM_BITS'(current_weight) + WSUM_BITS'(previous_weight);
    total_pixel = base_pixel + PSUM_BITS'(current_pixel) + PSUM_BITS'(previous_pixel);
  end

  always_ff @(posedge unit_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (group_valid && group_slot == 3'(slot)) begin
        partial_weight[slot] <= total_weight;
        partial_pixel[slot] <= total_pixel;
      end
    end
  end

  // finished sums
  always_ff @(posedge unit_clk) begin
    if (group_valid && group_last) begin
      weight_sum <= total_weight;
      pixel_sum <= total_pixel;
      frame_start <= group_frame_start;
      row_end <= group_row_end;
    end
  end

endmodule
