module nlm_recip
  import nlm_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic [PIXEL_BITS-1:0] pixel,
  output logic [CODE_BITS-1:0]  code
);

  localparam int ENTRIES = 1 << PIXEL_BITS;
  localparam int CODE_MAX = (1 << CODE_BITS) - 1;

  function automatic logic [ENTRIES*CODE_BITS-1:0] fill_codes();
    logic [ENTRIES*CODE_BITS-1:0] codes;
    for (int p = 0; p < ENTRIES; p++) begin
      if (p < 2) begin
        codes[p*CODE_BITS +: CODE_BITS] = CODE_BITS'(CODE_MAX);
      end else begin
        codes[p*CODE_BITS +: CODE_BITS] = CODE_BITS'((1 << CODE_BITS) / p);
      end
    end
    return codes;
  endfunction

  // constant table, so synthesis builds a logic ROM and no divider
  localparam logic [ENTRIES*CODE_BITS-1:0] CODES = fill_codes();

  always_ff @(posedge clk) begin
    if (enable) begin
      code <= CODES[pixel*CODE_BITS +: CODE_BITS];
    end
  end

endmodule
