module nlm_stream_out
  import nlm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush_rst_n,
  input  logic                  scan_en,
  input  logic                  hold_start,
  input  logic                  flush_hold,
  input  logic                  in_valid,
  input  logic [PIXEL_BITS-1:0] in_pixel,
  input  logic                  in_frame_start,
  input  logic                  in_row_end,
  output logic [63:0]           m_out_tdata,
  output logic                  m_out_tvalid,
  input  logic                  m_out_tready,
  output logic                  m_out_tlast,
  output logic                  m_out_tuser,
  output logic                  beat_taken
);

  localparam int BEATS = OUT_DEPTH / 4;
  localparam int POINTER_BITS = $clog2(BEATS);

  logic [1:0]              write_position;
  logic [POINTER_BITS-1:0] write_beat;
  logic [POINTER_BITS-1:0] read_beat;
  logic [POINTER_BITS:0]   full_beats;
  logic                    beat_done;
  logic                    output_open;
  logic                    take_beat;
  logic                    unit_clk;

  assign beat_done = in_valid && write_position == 2'd3;

  // the output register loads whenever it is empty or its beat is being taken
  // It takes no beat at the edge that starts a self-test, nor at any edge of the run, so that no beat follows the
  // one on offer.
  assign output_open = !m_out_tvalid || m_out_tready;
  assign take_beat = output_open && full_beats != '0 && !hold_start && !flush_hold;

  // pointers and handshake on the free clock
  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      write_position <= '0;
      write_beat <= '0;
      read_beat <= '0;
      full_beats <= '0;
      beat_taken <= 1'b0;
    end else begin
      if (in_valid) begin
        write_position <= write_position + 2'd1;
      end
      if (beat_done) begin
        write_beat <= write_beat + 1'b1;
      end
      if (take_beat) begin
        read_beat <= read_beat + 1'b1;
      end
      if (beat_done != take_beat) begin
        full_beats <= beat_done ? full_beats + 1'b1 : full_beats - 1'b1;
      end
      beat_taken <= m_out_tvalid && m_out_tready;
    end
  end

  // The output register stays on the block reset, so that a beat offered when a self-test starts is held until it
  // is taken. The flush empties the buffer, so no beat follows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_out_tvalid <= 1'b0;
    end else if (output_open) begin
      m_out_tvalid <= take_beat;
    end
  end

  nlm_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (in_valid | (full_beats != '0)),
    .scan_en  (scan_en),
    .gated_clk(unit_clk)
  );

  // beat buffer
  logic [3:0][PIXEL_BITS-1:0] beat_pixels [BEATS];
  logic [BEATS-1:0]           beat_first;
  logic [BEATS-1:0]           beat_last;

  always_ff @(posedge unit_clk) begin
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int position = 0; position < 4; position++) begin
        if (in_valid && write_beat == POINTER_BITS'(beat) && write_position == 2'(position)) begin
          beat_pixels[beat][position] <= in_pixel;
        end
      end
      if (in_valid && write_beat == POINTER_BITS'(beat) && write_position == 2'd0) begin
        beat_first[beat] <= in_frame_start;
      end
      if (beat_done && write_beat == POINTER_BITS'(beat)) begin
        beat_last[beat] <= in_row_end;
      end
    end
  end

  // output register
  logic [3:0][PIXEL_BITS-1:0] out_pixels;

  always_ff @(posedge unit_clk) begin
    if (take_beat) begin
      out_pixels <= beat_pixels[read_beat];
    end
  end

  // framing flags are reset, so that no control output is unknown before the first beat
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_out_tuser <= 1'b0;
      m_out_tlast <= 1'b0;
    end else if (take_beat) begin
      m_out_tuser <= beat_first[read_beat];
      m_out_tlast <= beat_last[read_beat];
    end
  end

  for (genvar position = 0; position < 4; position++) begin : pack
    assign m_out_tdata[16*position +: 16] = {6'd0, out_pixels[position]};
  end

endmodule
