module nlm_normalizer
  import nlm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [WSUM_BITS-1:0]  weight_sum,
  input  logic [PSUM_BITS-1:0]  pixel_sum,
  input  logic                  in_frame_start,
  input  logic                  in_row_end,
  output logic                  out_valid,
  output logic [PIXEL_BITS-1:0] out_pixel,
  output logic                  out_frame_start,
  output logic                  out_row_end
);

  // two quotient bits a stage after one stage that forms the operands
  localparam int STEPS = PIXEL_BITS / 2;
  localparam int DIVISOR_BITS = WSUM_BITS + 1;
  localparam int TRIPLE_BITS = WSUM_BITS + 2;
  localparam int NUMERATOR_BITS = DIVISOR_BITS + PIXEL_BITS;

  if (STEPS + 1 != NORM_LATENCY) begin : latency_check
    $error("nlm_normalizer has %0d stages but NORM_LATENCY is %0d", STEPS + 1, NORM_LATENCY);
  end

  logic [STEPS:0] valid;
  logic           unit_clk;

  // valid bits on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STEPS-1:0], in_valid};
    end
  end

  assign out_valid = valid[STEPS];

  nlm_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (in_valid | (|valid[STEPS-1:0])),
    .scan_en  (scan_en),
    .gated_clk(unit_clk)
  );

  // operands and flags carried along the steps
  logic [WSUM_BITS-1:0]   weight [STEPS];
  logic [TRIPLE_BITS-1:0] triple [STEPS];
  logic [STEPS:0]         frame_start;
  logic [STEPS:0]         row_end;
  logic [NUMERATOR_BITS-1:0] numerator;

  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      numerator <= {pixel_sum, 1'b0} + NUMERATOR_BITS'(weight_sum);
      weight[0] <= weight_sum;
      triple[0] <= {1'b0, weight_sum, 1'b0} + TRIPLE_BITS'(weight_sum);
      frame_start[0] <= in_frame_start;
      row_end[0] <= in_row_end;
    end
    for (int step = 1; step <= STEPS; step++) begin
      if (valid[step-1]) begin
        if (step < STEPS) begin
          weight[step] <= weight[step-1];
          triple[step] <= triple[step-1];
        end
        frame_start[step] <= frame_start[step-1];
        row_end[step] <= row_end[step-1];
      end
    end
  end

  assign out_frame_start = frame_start[STEPS];
  assign out_row_end = row_end[STEPS];

  // the remainder narrows by two bits a step, because the quotient never exceeds 1023
  logic [NUMERATOR_BITS-1:0] remainder [STEPS+1];
  logic [PIXEL_BITS-1:0]     quotient [STEPS+1];

  assign remainder[0] = numerator;
  assign quotient[0] = '0;

  for (genvar step = 0; step < STEPS; step++) begin : divide
    localparam int SHIFT = PIXEL_BITS - 2 * (step + 1);
    localparam int IN_BITS = DIVISOR_BITS + SHIFT + 2;
    localparam int OUT_BITS = DIVISOR_BITS + SHIFT;
    localparam int DIGITS = 2 * (step + 1);

    logic [IN_BITS:0]    once;
    logic [IN_BITS:0]    twice;
    logic [IN_BITS:0]    thrice;
    logic [OUT_BITS-1:0] remainder_next;
    logic [DIGITS-1:0]   quotient_next;

    // remainder less one, two and three divisors at this digit
    assign once = {1'b0, remainder[step][IN_BITS-1:0]} - ((IN_BITS+1)'({weight[step], 1'b0}) << SHIFT);
    assign twice = {1'b0, remainder[step][IN_BITS-1:0]} - ((IN_BITS+1)'({weight[step], 2'b0}) << SHIFT);
    assign thrice = {1'b0, remainder[step][IN_BITS-1:0]} - ((IN_BITS+1)'({triple[step], 1'b0}) << SHIFT);

    always_ff @(posedge unit_clk) begin
      if (valid[step]) begin
        if (!thrice[IN_BITS]) begin
          remainder_next <= thrice[OUT_BITS-1:0];
          quotient_next <= DIGITS'({quotient[step], 2'd3});
        end else if (!twice[IN_BITS]) begin
          remainder_next <= twice[OUT_BITS-1:0];
          quotient_next <= DIGITS'({quotient[step], 2'd2});
        end else if (!once[IN_BITS]) begin
          remainder_next <= once[OUT_BITS-1:0];
          quotient_next <= DIGITS'({quotient[step], 2'd1});
        end else begin
          remainder_next <= remainder[step][OUT_BITS-1:0];
          quotient_next <= DIGITS'({quotient[step], 2'd0});
        end
      end
    end

    assign remainder[step+1] = NUMERATOR_BITS'(remainder_next);
    assign quotient[step+1] = PIXEL_BITS'(quotient_next);
  end

  assign out_pixel = quotient[STEPS];

endmodule
