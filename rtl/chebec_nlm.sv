module chebec_nlm
  import nlm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,
  input  logic [63:0] s_cur_tdata,
  input  logic s_cur_tvalid,
  output logic s_cur_tready,
  input  logic s_cur_tlast,
  input  logic [1:0] s_cur_tuser,
  input  logic [63:0] s_prv_tdata,
  input  logic s_prv_tvalid,
  output logic s_prv_tready,
  input  logic s_prv_tlast,
  input  logic s_prv_tuser,
  output logic [63:0] m_out_tdata,
  output logic m_out_tvalid,
  input  logic m_out_tready,
  output logic m_out_tlast,
  output logic m_out_tuser,
  input  logic mbist_start,
  output logic mbist_done,
  output logic [11:0] mbist_fail
);

  logic reset_n;
  logic flush_reset_n;
  logic flush_hold;
  logic hold_start;
  logic hold_end;

  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_address;
  logic bist_even;
  logic bist_odd;
  logic bist_clear;
  logic [1:0] strip_en;
  logic [1:0] strip_men;
  logic [1:0] strip_wen;
  logic [1:0] strip_ren;
  logic [1:0][7:0] strip_address;
  logic [1:0] strip_even;
  logic [1:0] strip_odd;
  logic [1:0] strip_clear;
  logic [1:0][5:0] macro_fail;

  logic frame_open;
  frame_entry_t frame_opened;
  logic table_room;
  logic queue_room;
  logic [1:0] beat_valid;
  logic [1:0][3:0][PIXEL_BITS-1:0] beat_pixels;
  beat_position_t [1:0] beat_position;
  logic [1:0] beat_accept;
  logic [1:0] beat_start;
  logic [1:0][ROW_COUNT_BITS-1:0] start_row;
  logic [1:0][ROW_COUNT_BITS-1:0] next_row;
  logic [1:0][6:0] next_beat;

  logic [1:0] write_ready;
  logic [1:0] write_pending;
  logic [7:0] read_address;
  logic [1:0] read_turn;
  logic [1:0][5:0] read_macros;
  logic [1:0][47:0] bus_a;
  logic [1:0][47:0] bus_b;

  window_fill_t [1:0] fill;
  window_command_t [1:0] command;
  patch_t [1:0][FRAME_LANES-1:0] cand_patch;
  logic [1:0][FRAME_LANES-1:0][CODE_BITS-1:0] cand_code;
  patch_t [1:0] window_ref;
  patch_t [1:0] window_ref_temporal;
  patch_t ref_patch;
  patch_t ref_patch_temporal;

  logic [1:0] issue_valid;
  logic [SCALE_BITS-1:0] issue_scale;
  issue_tag_t issue_tag;
  logic [NUM_LANES-1:0] lane_valid;
  logic [NUM_LANES-1:0][WEIGHT_BITS-1:0] lane_weight;
  logic [NUM_LANES-1:0][WPIXEL_BITS-1:0] lane_weighted;

  logic sum_valid;
  logic [WSUM_BITS-1:0] weight_sum;
  logic [PSUM_BITS-1:0] pixel_sum;
  logic sum_frame_start;
  logic sum_row_end;
  logic result_valid;
  logic [PIXEL_BITS-1:0] result_pixel;
  logic result_frame_start;
  logic result_row_end;
  logic beat_taken;

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  nlm_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reset_n)
  );

  // memory self-test, with the functional units held in the flush reset during a run
  nlm_mbist u_mbist (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .macro_fail(macro_fail),
    .output_valid(m_out_tvalid),
    .hold_start(hold_start),
    .hold_end(hold_end),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_address(bist_address),
    .bist_even(bist_even),
    .bist_odd(bist_odd),
    .bist_clear(bist_clear)
  );

  nlm_mbist_reset u_flush_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .hold_start(hold_start),
    .hold_end(hold_end),
    .flush_rst_n(flush_reset_n),
    .flush_hold(flush_hold)
  );

  // stream front ends
  nlm_stream_in #(
    .CURRENT(1'b1),
    .USER_BITS(2)
  ) u_current_in (
    .clk(clk),
    .rst_n(reset_n),
    .flush_rst_n(flush_reset_n),
    .scan_en(scan_en),
    .hold_start(hold_start),
    .flush_hold(flush_hold),
    .s_tdata(s_cur_tdata),
    .s_tvalid(s_cur_tvalid),
    .s_tready(s_cur_tready),
    .s_tlast(s_cur_tlast),
    .s_tuser(s_cur_tuser),
    .frame_room(table_room & queue_room),
    .frame_open(frame_open),
    .frame_opened(frame_opened),
    .queue_push(1'b0),
    .queue_entry('0),
    .queue_room(),
    .beat_valid(beat_valid[0]),
    .beat_pixels(beat_pixels[0]),
    .beat_position(beat_position[0]),
    .beat_accept(beat_accept[0]),
    .beat_start(beat_start[0]),
    .start_row(start_row[0]),
    .next_row(next_row[0]),
    .next_beat(next_beat[0])
  );

  nlm_stream_in #(
    .CURRENT(1'b0),
    .USER_BITS(1)
  ) u_previous_in (
    .clk(clk),
    .rst_n(reset_n),
    .flush_rst_n(flush_reset_n),
    .scan_en(scan_en),
    .hold_start(hold_start),
    .flush_hold(flush_hold),
    .s_tdata(s_prv_tdata),
    .s_tvalid(s_prv_tvalid),
    .s_tready(s_prv_tready),
    .s_tlast(s_prv_tlast),
    .s_tuser(s_prv_tuser),
    .frame_room(1'b0),
    .frame_open(),
    .frame_opened(),
    .queue_push(frame_open),
    .queue_entry(frame_opened),
    .queue_room(queue_room),
    .beat_valid(beat_valid[1]),
    .beat_pixels(beat_pixels[1]),
    .beat_position(beat_position[1]),
    .beat_accept(beat_accept[1]),
    .beat_start(beat_start[1]),
    .start_row(start_row[1]),
    .next_row(next_row[1]),
    .next_beat(next_beat[1])
  );

  nlm_sequencer u_sequencer (
    .clk(clk),
    .rst_n(flush_reset_n),
    .frame_open(frame_open),
    .frame_opened(frame_opened),
    .frame_room(table_room),
    .beat_valid(beat_valid),
    .beat_position(beat_position),
    .beat_start(beat_start),
    .start_row(start_row),
    .beat_accept(beat_accept),
    .next_row(next_row),
    .next_beat(next_beat),
    .write_ready(write_ready),
    .write_pending(write_pending),
    .read_address(read_address),
    .read_turn(read_turn),
    .read_macros(read_macros),
    .fill(fill),
    .command(command),
    .issue_valid(issue_valid),
    .issue_scale(issue_scale),
    .issue_tag(issue_tag),
    .beat_taken(beat_taken)
  );

  // line buffers and windows, current frame first
  for (genvar f = 0; f < 2; f++) begin : g_frame
    // self-test register stage at the strip's channel mouth
    nlm_mbist_strip u_mbist_strip (
      .clk(clk),
      .rst_n(reset_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_address(bist_address),
      .bist_even(bist_even),
      .bist_odd(bist_odd),
      .bist_clear(bist_clear),
      .strip_en(strip_en[f]),
      .strip_men(strip_men[f]),
      .strip_wen(strip_wen[f]),
      .strip_ren(strip_ren[f]),
      .strip_address(strip_address[f]),
      .strip_even(strip_even[f]),
      .strip_odd(strip_odd[f]),
      .strip_clear(strip_clear[f])
    );

    nlm_line_buffer u_line_buffer (
      .clk(clk),
      .rst_n(reset_n),
      .flush_rst_n(flush_reset_n),
      .flush_hold(flush_hold),
      .scan_en(scan_en),
      .write_load(beat_accept[f]),
      .write_pixels(beat_pixels[f]),
      .write_macro(beat_position[f].macro),
      .write_beat(beat_position[f].beat),
      .write_ready(write_ready[f]),
      .write_pending(write_pending[f]),
      .read_valid(read_macros[f] != 6'd0),
      .read_address(read_address),
      .read_turn(read_turn),
      .read_macros(read_macros[f]),
      .bus_a(bus_a[f]),
      .bus_b(bus_b[f]),
      .bist_en(strip_en[f]),
      .bist_men(strip_men[f]),
      .bist_wen(strip_wen[f]),
      .bist_ren(strip_ren[f]),
      .bist_address(strip_address[f]),
      .bist_even(strip_even[f]),
      .bist_odd(strip_odd[f]),
      .bist_clear(strip_clear[f]),
      .bist_fail(macro_fail[f])
    );

    nlm_window #(
      .REFERENCE(f == 0)
    ) u_window (
      .clk(clk),
      .rst_n(flush_reset_n),
      .scan_en(scan_en),
      .bus_a(bus_a[f]),
      .bus_b(bus_b[f]),
      .fill(fill[f]),
      .incoming_valid(beat_accept[f] & beat_position[f].incoming),
      .incoming_slot(beat_position[f].column[3:2]),
      .incoming_pixels(beat_pixels[f]),
      .command(command[f]),
      .temporal(command[1].valid),
      .cand_patch(cand_patch[f]),
      .cand_code(cand_code[f]),
      .ref_patch(window_ref[f]),
      .ref_patch_temporal(window_ref_temporal[f])
    );
  end

  // the reference patch always comes from the current frame
  assign ref_patch = window_ref[0];
  assign ref_patch_temporal = window_ref_temporal[0];

  // distance lanes, lanes 5 to 9 on the previous frame
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    nlm_lane u_lane (
      .clk(clk),
      .rst_n(flush_reset_n),
      .scan_en(scan_en),
      .issue_valid(issue_valid[l / FRAME_LANES]),
      .ref_patch(l < FRAME_LANES ? ref_patch : ref_patch_temporal),
      .cand_patch(cand_patch[l / FRAME_LANES][l % FRAME_LANES]),
      .cand_code(cand_code[l / FRAME_LANES][l % FRAME_LANES]),
      .scale(issue_scale),
      .result_valid(lane_valid[l]),
      .weight(lane_weight[l]),
      .weighted_pixel(lane_weighted[l])
    );
  end

  nlm_accumulator u_accumulator (
    .clk(clk),
    .rst_n(flush_reset_n),
    .scan_en(scan_en),
    .tag_valid(issue_valid[0]),
    .tag(issue_tag),
    .lane_valid(lane_valid),
    .lane_weight(lane_weight),
    .lane_weighted(lane_weighted),
    .sum_valid(sum_valid),
    .weight_sum(weight_sum),
    .pixel_sum(pixel_sum),
    .frame_start(sum_frame_start),
    .row_end(sum_row_end)
  );

  nlm_normalizer u_normalizer (
    .clk(clk),
    .rst_n(flush_reset_n),
    .scan_en(scan_en),
    .in_valid(sum_valid),
    .weight_sum(weight_sum),
    .pixel_sum(pixel_sum),
    .in_frame_start(sum_frame_start),
    .in_row_end(sum_row_end),
    .out_valid(result_valid),
    .out_pixel(result_pixel),
    .out_frame_start(result_frame_start),
    .out_row_end(result_row_end)
  );

  nlm_stream_out u_stream_out (
    .clk(clk),
    .rst_n(reset_n),
    .flush_rst_n(flush_reset_n),
    .scan_en(scan_en),
    .hold_start(hold_start),
    .flush_hold(flush_hold),
    .in_valid(result_valid),
    .in_pixel(result_pixel),
    .in_frame_start(result_frame_start),
    .in_row_end(result_row_end),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .beat_taken(beat_taken)
  );

endmodule
