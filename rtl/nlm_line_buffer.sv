module nlm_line_buffer
  import nlm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush_rst_n,
  input  logic flush_hold,
  input  logic scan_en,
  input  logic write_load,
  input  logic [3:0][PIXEL_BITS-1:0] write_pixels,
  input  logic [2:0] write_macro,
  input  logic [6:0] write_beat,
  output logic write_ready,
  output logic write_pending,
  input  logic read_valid,
  input  logic [7:0] read_address,
  input  logic [1:0] read_turn,
  input  logic [5:0] read_macros,
  output logic [47:0] bus_a,
  output logic [47:0] bus_b,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_address,
  input  logic bist_even,
  input  logic bist_odd,
  input  logic bist_clear,
  output logic [5:0] bist_fail
);

  logic write_clk;
  logic code_clk;
  logic code_load;
  logic codes_ready;
  logic read_clk;
  logic [3:0][PIXEL_BITS-1:0] held_pixels;
  logic [3:0][CODE_BITS-1:0] held_codes;
  logic [2:0] held_macro;
  logic [6:0] held_beat;
  logic second_word;
  logic write_now;

  logic read_active;
  logic [7:0] active_address;
  logic [1:0] active_turn;
  logic [5:0] active_macros;
  logic [1:0] capture_turn;
  logic [1:0] bus_turn;

  logic [7:0] macro_address;
  logic [47:0] macro_data;
  logic [5:0] macro_enable;
  logic [5:0][47:0] captured;

  // write stage, one beat as two words
  // The pixels are registered before the reciprocal table, so the table starts from a flip-flop and not from the
  // input fifo.
  nlm_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_load) begin
      held_pixels <= write_pixels;
      held_macro <= write_macro;
      held_beat <= write_beat;
    end
  end

  assign code_load = write_pending & ~codes_ready;

  nlm_clock_gate u_code_gate (
    .clk(clk),
    .enable(code_load),
    .scan_en(scan_en),
    .gated_clk(code_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_recip
    nlm_recip u_recip (
      .clk(code_clk),
      .enable(code_load),
      .pixel(held_pixels[k]),
      .code(held_codes[k])
    );
  end

  // reads win the shared address bus, so a write waits for a free cycle
  assign write_now = write_pending & codes_ready & ~read_active;
  assign write_ready = ~write_pending | (second_word & write_now);

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      write_pending <= 1'b0;
      codes_ready <= 1'b0;
      second_word <= 1'b0;
    end else if (write_load) begin
      write_pending <= 1'b1;
      codes_ready <= 1'b0;
      second_word <= 1'b0;
    end else if (code_load) begin
      codes_ready <= 1'b1;
    end else if (write_now) begin
      write_pending <= ~second_word;
      second_word <= 1'b1;
    end
  end

  // read operation register
  nlm_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_valid) begin
      active_address <= read_address;
      active_turn <= read_turn;
      active_macros <= read_macros;
    end
  end

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      read_active <= 1'b0;
      capture_turn <= 2'd0;
      bus_turn <= 2'd0;
    end else begin
      read_active <= read_valid;
      capture_turn <= active_turn;
      bus_turn <= capture_turn;
    end
  end

  // shared address and data buses
  assign macro_address = read_active ? active_address : {held_beat, second_word};
  assign macro_data = second_word ? {held_codes[3], held_pixels[3], held_codes[2], held_pixels[2]}
                                  : {held_codes[1], held_pixels[1], held_codes[0], held_pixels[0]};

  // no access on the functional port of a macro through a self-test run
  for (genvar m = 0; m < 6; m++) begin : g_macro
    assign macro_enable[m] = !flush_hold && (read_active ? active_macros[m] : (write_now && held_macro == 3'(m)));

    nlm_line_sram u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(macro_enable[m]),
      .write(~read_active),
      .address(macro_address),
      .write_data(macro_data),
      .read_data(captured[m]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_address(bist_address),
      .bist_even(bist_even),
      .bist_odd(bist_odd),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[m])
    );
  end

  // one read bus per channel, macros 0 to 3 and 4 to 5
  assign bus_a = captured[bus_turn];
  assign bus_b = captured[4 + int'(bus_turn[0])];

endmodule
