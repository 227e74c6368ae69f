module nlm_mbist_strip (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_address,
  input  logic bist_even,
  input  logic bist_odd,
  input  logic bist_clear,
  output logic strip_en,
  output logic strip_men,
  output logic strip_wen,
  output logic strip_ren,
  output logic [7:0] strip_address,
  output logic strip_even,
  output logic strip_odd,
  output logic strip_clear
);

  logic stage_clk;
  logic stage_enable;
  logic en_q;
  logic men_q;

  // open while the operation register or this stage holds a run
  assign stage_enable = bist_en | bist_clear | en_q | strip_clear;

  nlm_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_enable),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      men_q <= 1'b0;
      strip_wen <= 1'b0;
      strip_ren <= 1'b0;
      strip_clear <= 1'b0;
    end else begin
      en_q <= bist_en;
      men_q <= bist_men;
      strip_wen <= bist_wen;
      strip_ren <= bist_ren;
      strip_clear <= bist_clear;
    end
  end

  always_ff @(posedge stage_clk) begin
    strip_address <= bist_address;
    strip_even <= bist_even;
    strip_odd <= bist_odd;
  end

  // no scan shift or capture reaches the test port
  assign strip_en = en_q & ~test_mode;
  assign strip_men = men_q & ~test_mode;

endmodule
