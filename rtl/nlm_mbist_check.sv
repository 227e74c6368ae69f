module nlm_mbist_check (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic read,
  input  logic even,
  input  logic odd,
  input  logic clear,
  input  logic [47:0] data,
  output logic fail
);

  logic check_clk;
  logic [2:1] check;
  logic [2:1] expect_even;
  logic [2:1] expect_odd;
  logic [47:0] expected;

  nlm_clock_gate u_check_gate (
    .clk(clk),
    .enable(read | (|check) | clear),
    .scan_en(scan_en),
    .gated_clk(check_clk)
  );

  // read flag and expected bits, one stage for the capture bank and one for the compare
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 2'b00;
    end else begin
      check <= {check[1], read};
    end
  end

  always_ff @(posedge check_clk) begin
    if (read) begin
      expect_even[1] <= even;
      expect_odd[1] <= odd;
    end
    if (check[1]) begin
      expect_even[2] <= expect_even[1];
      expect_odd[2] <= expect_odd[1];
    end
  end

  assign expected = {24{expect_odd[2], expect_even[2]}};

  // sticky fail bit
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check[2] && data != expected) begin
      fail <= 1'b1;
    end
  end

endmodule
