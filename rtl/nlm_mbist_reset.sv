module nlm_mbist_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_n,
  input  logic test_mode,
  input  logic hold_start,
  input  logic hold_end,
  output logic flush_rst_n,
  output logic flush_hold
);

  logic hold;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold <= 1'b0;
    end else if (hold_start) begin
      hold <= 1'b1;
    end else if (hold_end) begin
      hold <= 1'b0;
    end
  end

  // The block reset passes through to the flush reset, so that a reset release keeps its count of edges. Scan
  // controls the reset from the pin, as in the synchronizer.
  assign flush_rst_n = test_mode ? rst_n : reset_n & ~hold;

  // The same hold as a synchronous term, for the registers and macro enables that stop the ports from edge S + 2
  // on: their stop then rests on timed paths, not on the arrival of the asynchronous clear.
  assign flush_hold = hold & ~test_mode;

endmodule
