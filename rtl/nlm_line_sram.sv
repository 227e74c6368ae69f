module nlm_line_sram (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic macro_enable;
  logic read_done;
  logic capture_clk;
  logic [47:0] macro_data;

  assign macro_enable = enable & ~scan_en;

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
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(48'd0),
    .A_BIST_BM(48'd0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_enable & ~write;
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

endmodule
