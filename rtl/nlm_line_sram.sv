module nlm_line_sram (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_address,
  input  logic bist_even,
  input  logic bist_odd,
  input  logic bist_clear,
  output logic bist_fail
);

  logic macro_enable;
  logic bist_read;
  logic read_done;
  logic capture_clk;
  logic [47:0] macro_data;

  assign macro_enable = enable & ~scan_en;
  assign bist_read = bist_men & bist_ren;

  // The test port is clocked by the same net as the functional port, so that a self-test read keeps the macro
  // branch's clock lead. Its data is two nets fanned out here, even and odd bits.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN({24{bist_odd, bist_even}}),
    .A_BIST_BM({48{1'b1}})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= (macro_enable & ~write) | bist_read;
    end
  end

  // capture bank at the macro pins, A_DOUT straight into the flops
  nlm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  // self-test compare on the captured word
  nlm_mbist_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(bist_read),
    .even(bist_even),
    .odd(bist_odd),
    .clear(bist_clear),
    .data(read_data),
    .fail(bist_fail)
  );

endmodule
