module chebec_nlm_tb;
  import nlm_model_pkg::*;

  typedef struct {
    logic [63:0] data;
    logic [1:0] user;
    logic last;
    int gap;
    int serial;
    int after_serial;
    int after_delay;
  } beat_t;

  localparam int DEFAULT_WIDTH = 512;
  localparam int DEFAULT_HEIGHT = 512;
  localparam int DEFAULT_SCALE = 16;
  localparam int LATENCY_LIMIT = 46;
  localparam real PIXEL_INTERVAL_LIMIT = 5.0;
  localparam int ERROR_LIMIT = 20;

  localparam int FRAME_LIVE = 0;
  localparam int FRAME_CHECKED = 1;
  localparam int FRAME_DEAD = 2;

  localparam int STREAM_DATA = 0;
  localparam int STREAM_CURRENT = 1;
  localparam int STREAM_PREVIOUS = 2;
  localparam int STREAM_READY = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PULSE = 3;
  localparam int READY_HOLD_BEAT = 4;

  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_PACED = 2;
  localparam int GAP_ROW_START = 3;

  localparam int PREVIOUS_FREE = 0;
  localparam int PREVIOUS_BEHIND = 1;
  localparam int PREVIOUS_PACED = 2;
  localparam int PREVIOUS_NONE = 3;

  localparam int PATTERN_TEXTURE = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_FLAT = 2;
  localparam int PATTERN_EXTREME = 3;
  localparam int PATTERN_SPECKLE = 4;
  localparam int PATTERN_NOISE = 5;
  localparam int PATTERNS = 6;

  localparam int PACED_GAP = 48;
  localparam int BEHIND_DELAY = 24;
  localparam int FRAME_END_STALL = 30;

  localparam int SELFTEST_DONE = 5129;
  localparam int SELFTEST_ABANDONED_RETURN = 5;
  localparam int SELFTEST_IDLE = 0;
  localparam int SELFTEST_RUNNING = 1;
  localparam int SELFTEST_RETURNING = 2;
  localparam int SCAN_PROBE_EDGES = 4400;

  // ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [63:0] s_cur_tdata;
  logic s_cur_tvalid;
  logic s_cur_tready;
  logic s_cur_tlast;
  logic [1:0] s_cur_tuser;
  logic [63:0] s_prv_tdata;
  logic s_prv_tvalid;
  logic s_prv_tready;
  logic s_prv_tlast;
  logic s_prv_tuser;
  logic [63:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tready;
  logic m_out_tlast;
  logic m_out_tuser;
  logic mbist_start;
  logic mbist_done;
  logic [11:0] mbist_fail;

  chebec_nlm dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_cur_tdata(s_cur_tdata),
    .s_cur_tvalid(s_cur_tvalid),
    .s_cur_tready(s_cur_tready),
    .s_cur_tlast(s_cur_tlast),
    .s_cur_tuser(s_cur_tuser),
    .s_prv_tdata(s_prv_tdata),
    .s_prv_tvalid(s_prv_tvalid),
    .s_prv_tready(s_prv_tready),
    .s_prv_tlast(s_prv_tlast),
    .s_prv_tuser(s_prv_tuser),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run settings
  string test_name;
  string test_list[$];
  int seed;
  real period_ns;
  longint cycle;
  longint cycle_limit;
  int error_count;
  int mismatch_count;
  event monitor_done;

  // random streams
  int unsigned random_state[4];

  function automatic int unsigned random_next(int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_next(stream) % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_chance(int stream, int percent);
    return random_range(stream, 0, 99) < percent;
  endfunction

  // errors
  task automatic finish_test();
    check_incomplete_frames();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors, %0d of them wrong pixels", test_name, error_count, mismatch_count);
      $error("bench failed");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, message);
    end
  endfunction

  // scoreboard state
  int shadow_width;
  int shadow_height;
  int shadow_scale;
  int shadow_temporal;
  int current_open;
  int previous_queue[$];
  int discarded_current;
  int discarded_previous;
  int ignored_configurations;

  int frame_width[$];
  int frame_height[$];
  int frame_scale[$];
  int frame_temporal[$];
  int frame_current_base[$];
  int frame_current_beats[$];
  int frame_previous_base[$];
  int frame_previous_beats[$];
  int frame_output_base[$];
  int frame_output_pixels[$];
  int frame_state[$];
  longint frame_first_output[$];
  longint frame_last_output[$];

  logic [63:0] current_data[$];
  longint current_cycle[$];
  logic [63:0] previous_data[$];
  longint previous_cycle[$];
  int expected_pixels[$];
  int received_pixels[$];

  int output_frame;
  int output_row;
  int output_column;
  int causality_reported;

  bit measure_latency;
  bit check_frame_end;
  int worst_latency;
  int latency_groups;
  int worst_frame_end;

  // monitor state
  bit in_reset;
  int release_edges;
  bit checks_armed;
  bit quiet;
  bit current_taken;
  bit previous_taken;
  bit output_stalled;
  logic [63:0] stalled_data;
  logic stalled_last;
  logic stalled_user;
  longint last_current_ready;
  longint release_edge;
  logic [81:0] midcycle_outputs;
  bit midcycle_valid;
  longint first_accept_after_release;
  bit overlap_stall_request;
  bit output_taken;

  // self-test, as seen at the ports
  bit start_low;
  longint rise_edge;
  bit rise_taken;
  int selftest_state;
  longint selftest_start;
  longint selftest_stop;
  longint selftest_return;
  longint return_from;
  longint done_edge;
  bit selftest_complete;
  bit selftest_undefined;
  bit output_abandon_pending;
  bit fail_undefined;
  logic [11:0] fail_kept;
  bit scan_probe;
  bit figure_printed;
  bit window_wanted;
  int selftest_runs;
  int selftest_complete_runs;
  int selftest_ignored;

  // driver state
  beat_t current_beats[$];
  beat_t previous_beats[$];
  beat_t current_hold;
  beat_t previous_hold;
  bit current_holding;
  bit previous_holding;
  longint current_last_accept;
  longint previous_last_accept;
  longint current_accept_time[int];
  int current_serial;
  int previous_serial;
  int reset_countdown;
  bit test_mode_wanted;
  bit scan_en_wanted;
  bit start_wanted;
  int hold_frame;
  int hold_beat;
  int ready_mode;
  int ready_percent;
  int pulse_countdown;
  bit ready_driver_stop;
  bit stall_frame_end;
  int frame_end_wait;

  // stimulus settings
  int current_gap_mode;
  int previous_gap_mode;
  int previous_mode;
  bit framing_noise;
  int picture_current[$];
  int picture_previous[$];
  int noise_level;
  int noise_slope;
  int noise_amplitude;
  int row_start_gaps[2];

  function automatic string mode_name(int temporal);
    if (temporal != 0) begin
      return "temporal";
    end
    return "spatial";
  endfunction

  function automatic int frame_beats(int frame);
    return frame_width[frame] * frame_height[frame] / 4;
  endfunction

  function automatic int beat_pixel(logic [63:0] data, int lane);
    return int'(data[16 * lane +: 10]);
  endfunction

  // configuration and framing on the current-frame port
  function automatic void take_configuration(logic [63:0] data);
    int width;
    int height;
    int scale;
    width = int'(data[9:0]);
    height = int'(data[25:16]);
    scale = int'(data[39:32]);
    if (width < 8 || width > 512 || width % 4 != 0 || height < 4 || height > 512 || scale < 1) begin
      ignored_configurations++;
      return;
    end
    shadow_width = width;
    shadow_height = height;
    shadow_scale = scale;
    shadow_temporal = int'(data[48]);
  endfunction

  function automatic void start_frame();
    int frame;
    int pixels;
    frame = frame_width.size();
    pixels = shadow_width * shadow_height;
    frame_width.push_back(shadow_width);
    frame_height.push_back(shadow_height);
    frame_scale.push_back(shadow_scale);
    frame_temporal.push_back(shadow_temporal);
    frame_current_base.push_back(current_data.size());
    frame_current_beats.push_back(0);
    frame_previous_base.push_back(-1);
    frame_previous_beats.push_back(0);
    frame_output_base.push_back(expected_pixels.size());
    frame_output_pixels.push_back(0);
    frame_state.push_back(FRAME_LIVE);
    frame_first_output.push_back(-1);
    frame_last_output.push_back(-1);
    for (int k = 0; k < pixels; k++) begin
      expected_pixels.push_back(-1);
      received_pixels.push_back(-1);
    end
    current_open = frame;
    previous_queue.push_back(frame);
    for (int older = 0; older < frame; older++) begin
      if (frame_state[older] != FRAME_DEAD && frame_output_pixels[older] < frame_width[older] * frame_height[older]) begin
        overlap_stall_request = 1'b1;
      end
    end
  endfunction

  function automatic void accept_current(logic [63:0] data, logic [1:0] user);
    int frame;
    if (user[1]) begin
      take_configuration(data);
      return;
    end
    if (current_open < 0) begin
      if (!user[0]) begin
        discarded_current++;
        return;
      end
      start_frame();
    end
    frame = current_open;
    current_data.push_back(data);
    current_cycle.push_back(cycle);
    frame_current_beats[frame]++;
    if (frame_current_beats[frame] == frame_beats(frame)) begin
      current_open = -1;
      try_compute(frame);
    end
  endfunction

  // previous-frame port queue
  function automatic void drop_spatial_frames();
    while (previous_queue.size() > 0 && frame_temporal[previous_queue[0]] == 0) begin
      void'(previous_queue.pop_front());
    end
  endfunction

  function automatic void accept_previous(logic [63:0] data, logic user);
    int frame;
    drop_spatial_frames();
    if (previous_queue.size() == 0) begin
      fail("previous-frame beat accepted while no temporal frame had started on the current-frame port");
      return;
    end
    frame = previous_queue[0];
    if (frame_previous_base[frame] < 0) begin
      if (!user) begin
        discarded_previous++;
        return;
      end
      frame_previous_base[frame] = previous_data.size();
    end
    previous_data.push_back(data);
    previous_cycle.push_back(cycle);
    frame_previous_beats[frame]++;
    if (frame_previous_beats[frame] == frame_beats(frame)) begin
      void'(previous_queue.pop_front());
      try_compute(frame);
    end
  endfunction

  // expected pixels, missing input read as zero
  // The simulator copies a plain function into every place that calls it, and unrolls the model's loops. The model
  // and the stimulus builders are therefore static methods of classes, which keeps the bench quick to compile.
  class reference;

    static function void compute_expected(int frame, int rows);
      pixel_array_t current;
      pixel_array_t previous;
      pixel_array_t filtered;
      int width;
      int pixels;
      int beat;
      width = frame_width[frame];
      pixels = width * frame_height[frame];
      current = new[pixels];
      previous = new[pixels];
      for (int k = 0; k < pixels; k++) begin
        beat = k / 4;
        current[k] = 0;
        if (beat < frame_current_beats[frame]) begin
          current[k] = beat_pixel(current_data[frame_current_base[frame] + beat], k % 4);
        end
        previous[k] = 0;
        if (frame_temporal[frame] != 0 && frame_previous_base[frame] >= 0 && beat < frame_previous_beats[frame]) begin
          previous[k] = beat_pixel(previous_data[frame_previous_base[frame] + beat], k % 4);
        end
      end
      filtered = filter_rows(current, previous, width, frame_height[frame], frame_scale[frame],
                             frame_temporal[frame] != 0, rows);
      for (int k = 0; k < rows * width; k++) begin
        expected_pixels[frame_output_base[frame] + k] = filtered[k];
      end
    endfunction

  endclass

  function automatic void compare_pixel(int frame, int offset);
    int index;
    index = frame_output_base[frame] + offset;
    if (expected_pixels[index] >= 0 && received_pixels[index] >= 0 && expected_pixels[index] != received_pixels[index]) begin
      mismatch_count++;
      fail($sformatf("frame %0d (%0dx%0d scale %0d %s) pixel row %0d column %0d: expected %0d, got %0d", frame,
                     frame_width[frame], frame_height[frame], frame_scale[frame],
                     mode_name(frame_temporal[frame]), offset / frame_width[frame],
                     offset % frame_width[frame], expected_pixels[index], received_pixels[index]));
    end
  endfunction

  function automatic void try_compute(int frame);
    if (frame_state[frame] != FRAME_LIVE || frame_current_beats[frame] < frame_beats(frame)) begin
      return;
    end
    if (frame_temporal[frame] != 0 && frame_previous_beats[frame] < frame_beats(frame)) begin
      return;
    end
    reference::compute_expected(frame, frame_height[frame]);
    frame_state[frame] = FRAME_CHECKED;
    for (int k = 0; k < frame_output_pixels[frame]; k++) begin
      compare_pixel(frame, k);
    end
  endfunction

  // output received for a frame whose input stopped, rows that it has
  function automatic void check_partial_frame(int frame);
    int rows;
    if (frame_state[frame] != FRAME_LIVE || frame_output_pixels[frame] == 0) begin
      return;
    end
    rows = (frame_output_pixels[frame] + frame_width[frame] - 1) / frame_width[frame];
    reference::compute_expected(frame, rows);
    for (int k = 0; k < frame_output_pixels[frame]; k++) begin
      compare_pixel(frame, k);
    end
    $display("frame %0d stopped after %0d input beats and %0d output pixels, those checked", frame,
             frame_current_beats[frame], frame_output_pixels[frame]);
  endfunction

  function automatic void check_incomplete_frames();
    for (int frame = 0; frame < frame_state.size(); frame++) begin
      check_partial_frame(frame);
    end
  endfunction

  // frames in flight cut short, their output rows so far checked
  function automatic void abandon_output();
    for (int frame = 0; frame < frame_state.size(); frame++) begin
      if (frame_state[frame] == FRAME_LIVE) begin
        check_partial_frame(frame);
        frame_state[frame] = FRAME_DEAD;
      end else if (frame_state[frame] == FRAME_CHECKED &&
                   frame_output_pixels[frame] < frame_width[frame] * frame_height[frame]) begin
        frame_state[frame] = FRAME_DEAD;
      end
    end
    output_frame = frame_state.size();
    output_row = 0;
    output_column = 0;
  endfunction

  function automatic void reset_scoreboard();
    abandon_output();
    current_open = -1;
    previous_queue.delete();
    shadow_width = DEFAULT_WIDTH;
    shadow_height = DEFAULT_HEIGHT;
    shadow_scale = DEFAULT_SCALE;
    shadow_temporal = 0;
  endfunction

  // handshake of the input beat that completes a group, -1 while it is missing
  function automatic longint group_ready_cycle(int frame, int row, int column);
    int width;
    int height;
    int needed_row;
    int needed_column;
    int beat;
    longint ready;
    width = frame_width[frame];
    height = frame_height[frame];
    needed_row = (row + 3 < height) ? row + 3 : height - 1;
    needed_column = (column + 6 < width) ? column + 6 : width - 1;
    beat = needed_row * (width / 4) + needed_column / 4;
    if (frame_current_beats[frame] <= beat) begin
      return -1;
    end
    ready = current_cycle[frame_current_base[frame] + beat];
    if (frame_temporal[frame] != 0) begin
      if (frame_previous_beats[frame] <= beat) begin
        return -1;
      end
      if (previous_cycle[frame_previous_base[frame] + beat] > ready) begin
        ready = previous_cycle[frame_previous_base[frame] + beat];
      end
    end
    return ready;
  endfunction

  function automatic longint frame_input_end(int frame);
    longint last;
    last = current_cycle[frame_current_base[frame] + frame_beats(frame) - 1];
    if (frame_temporal[frame] != 0 && previous_cycle[frame_previous_base[frame] + frame_beats(frame) - 1] > last) begin
      last = previous_cycle[frame_previous_base[frame] + frame_beats(frame) - 1];
    end
    return last;
  endfunction

  // output beat offered: a frame must exist and its input must be there
  function automatic void check_output_offer();
    longint ready;
    int position;

    if (output_frame >= frame_state.size()) begin
      fail("m_out_tvalid high with no frame started since reset or the last self-test run");
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (m_out_tdata[16 * lane + 10 +: 6] !== 6'd0) begin
        fail($sformatf("m_out_tdata container bits of pixel %0d are %b, not zero", lane, m_out_tdata[16 * lane + 10 +: 6]));
      end
    end
    ready = group_ready_cycle(output_frame, output_row, output_column);
    position = frame_output_pixels[output_frame];
    if ((ready < 0 || ready >= cycle) && causality_reported != frame_output_base[output_frame] + position) begin
      causality_reported = frame_output_base[output_frame] + position;
      fail($sformatf("frame %0d output row %0d columns %0d to %0d offered before the input beat that completes them",
                     output_frame, output_row, output_column, output_column + 3));
    end
  endfunction

  function automatic void accept_output();
    int frame;
    int width;
    int height;
    int offset;
    int latency;
    logic expected_user;
    logic expected_last;
    frame = output_frame;
    width = frame_width[frame];
    height = frame_height[frame];
    expected_user = (output_row == 0 && output_column == 0);
    expected_last = (output_row == height - 1 && output_column + 4 == width);
    if (m_out_tuser !== expected_user) begin
      fail($sformatf("frame %0d row %0d column %0d: m_out_tuser is %b, expected %b", frame, output_row, output_column,
                     m_out_tuser, expected_user));
    end
    if (m_out_tlast !== expected_last) begin
      fail($sformatf("frame %0d row %0d column %0d: m_out_tlast is %b, expected %b", frame, output_row, output_column,
                     m_out_tlast, expected_last));
    end
    if (frame_first_output[frame] < 0) begin
      frame_first_output[frame] = cycle;
    end
    if (measure_latency && output_row <= height - 4) begin
      latency = int'(cycle - group_ready_cycle(frame, output_row, output_column));
      latency_groups++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("frame %0d output row %0d columns %0d to %0d: latency %0d cycles, limit %0d", frame, output_row,
                       output_column, output_column + 3, latency, LATENCY_LIMIT));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      offset = output_row * width + output_column + lane;
      if ($isunknown(m_out_tdata[16 * lane +: 10])) begin
        fail($sformatf("frame %0d pixel row %0d column %0d is unknown", frame, output_row, output_column + lane));
        received_pixels[frame_output_base[frame] + offset] = 1024;
      end else begin
        received_pixels[frame_output_base[frame] + offset] = beat_pixel(m_out_tdata, lane);
      end
      compare_pixel(frame, offset);
    end
    frame_output_pixels[frame] += 4;
    output_column += 4;
    if (output_column == width) begin
      output_column = 0;
      output_row++;
    end
    if (output_row == height) begin
      frame_last_output[frame] = cycle;
      if (check_frame_end) begin
        latency = int'(cycle - frame_input_end(frame));
        if (latency > worst_frame_end) begin
          worst_frame_end = latency;
        end
        if (latency > 15 * width + LATENCY_LIMIT) begin
          fail($sformatf("frame %0d: last output beat %0d cycles after the last input beat, limit %0d", frame, latency,
                         15 * width + LATENCY_LIMIT));
        end
      end
      output_frame++;
      output_row = 0;
    end
  endfunction

  // the synchronizer holds the ports quiet for three edges after the release, and test mode bypasses its two stages
  function automatic int release_length();
    return test_mode === 1'b1 ? 1 : 3;
  endfunction

  // self-test rules at every edge, from mbist_start, test_mode and scan_en as sampled
  function automatic bit done_expected();
    if (selftest_state == SELFTEST_RUNNING) begin
      return cycle > selftest_start + SELFTEST_DONE;
    end
    if (selftest_state == SELFTEST_RETURNING) begin
      return selftest_complete && cycle <= selftest_stop + 1;
    end
    return 1'b0;
  endfunction

  function automatic void take_selftest();
    if (selftest_state != SELFTEST_IDLE) begin
      fail($sformatf("bench: rise at edge %0d before the run before it returned", rise_edge));
    end
    selftest_runs++;
    if (window_wanted) begin
      $display("FIGURE selftest_from_ns %0.3f", $realtime);
    end
    selftest_state = SELFTEST_RUNNING;
    selftest_start = rise_edge;
    selftest_stop = -1;
    selftest_return = -1;
    done_edge = -1;
    fail_undefined = 1'b0;

    // frames in flight are abandoned, but a configuration beat taken at S+1 is kept and a beat held at the output
    // goes on being offered
    current_open = -1;
    previous_queue.delete();
    output_abandon_pending = output_stalled;
    if (!output_stalled) begin
      abandon_output();
    end
    if (output_stalled) begin
      $display("self-test run %0d taken, rise at edge %0d, a beat held at the output", selftest_runs, rise_edge);
    end else begin
      $display("self-test run %0d taken, rise at edge %0d", selftest_runs, rise_edge);
    end
  endfunction

  function automatic void watch_selftest();
    longint edge_offset;
    if (scan_probe) begin
      start_low = 1'b0;
      rise_edge = -1;
      return;
    end

    // reset ends a run at once and clears the result
    if (rst_n !== 1'b1) begin
      if (checks_armed && (mbist_done !== 1'b0 || mbist_fail !== 12'h000)) begin
        fail($sformatf("in reset: mbist_done=%b mbist_fail=%b, expected clear", mbist_done, mbist_fail));
      end
      selftest_state = SELFTEST_IDLE;
      selftest_undefined = 1'b0;
      output_abandon_pending = 1'b0;
      fail_undefined = 1'b0;
      start_low = 1'b0;
      rise_edge = -1;
      return;
    end
    edge_offset = cycle - selftest_start;

    // outputs before this edge
    if (checks_armed && !selftest_undefined) begin
      if (mbist_done !== done_expected()) begin
        fail($sformatf("mbist_done is %b at edge S+%0d, expected %b", mbist_done, edge_offset, done_expected()));
      end
      if (!fail_undefined && mbist_fail !== 12'h000) begin
        fail($sformatf("mbist_fail is %b at edge S+%0d with a fault-free memory", mbist_fail, edge_offset));
      end
      if (fail_undefined && mbist_fail !== fail_kept) begin
        fail($sformatf("mbist_fail changed from %b to %b before a new run", fail_kept, mbist_fail));
      end
    end
    if (selftest_state != SELFTEST_IDLE && mbist_done === 1'b1 && done_edge < 0) begin
      done_edge = cycle - 1;
      if (!figure_printed) begin
        $display("FIGURE mbist_cycles %0d", done_edge - selftest_start);
        figure_printed = 1'b1;
      end
      if (window_wanted) begin
        $display("FIGURE selftest_to_ns %0.3f", $realtime);
        window_wanted = 1'b0;
      end
    end

    // both input ports stop from S+2 until the block returns
    if (selftest_state != SELFTEST_IDLE && !selftest_undefined && edge_offset >= 2 &&
        (selftest_return < 0 || cycle <= selftest_return + 1) && (s_cur_tready !== 1'b0 || s_prv_tready !== 1'b0)) begin
      fail($sformatf("input port ready at edge S+%0d during a self-test run: s_cur_tready=%b s_prv_tready=%b",
                     edge_offset, s_cur_tready, s_prv_tready));
    end

    // the held beat taken, then nothing more of the abandoned frames
    if (output_abandon_pending && output_taken) begin
      output_abandon_pending = 1'b0;
      abandon_output();
      $display("self-test run %0d: held beat taken at edge S+%0d", selftest_runs, edge_offset);
    end

    // return: first edge from F+1, or F+5 for an abandoned run, with m_out_tvalid low before it
    if (selftest_state == SELFTEST_RETURNING) begin
      if (selftest_return >= 0 && cycle == selftest_return + 2) begin
        if (!selftest_undefined && s_cur_tready !== 1'b1) begin
          fail($sformatf("s_cur_tready is %b at edge E+2 after the return at edge F+%0d", s_cur_tready,
                         selftest_return - selftest_stop));
        end
        $display("self-test run %0d: returned at edge F+%0d (S+%0d)", selftest_runs, selftest_return - selftest_stop,
                 selftest_return - selftest_start);
        if (selftest_undefined) begin
          fail_undefined = 1'b1;
          fail_kept = mbist_fail;
        end
        selftest_undefined = 1'b0;
        selftest_state = SELFTEST_IDLE;
      end else if (selftest_return < 0 && cycle >= return_from && m_out_tvalid === 1'b0) begin
        selftest_return = cycle;
      end
    end

    // decision on a rise one edge after it
    if (rise_edge >= 0 && cycle == rise_edge + 1) begin
      rise_taken = test_mode === 1'b0 && scan_en === 1'b0;
      if (rise_taken) begin
        take_selftest();
      end else begin
        selftest_ignored++;
        $display("rise of mbist_start at edge %0d not taken: test_mode=%b scan_en=%b at the edge after", rise_edge,
                 test_mode, scan_en);
      end
      rise_edge = -1;
    end

    // end of the run
    if (selftest_state == SELFTEST_RUNNING && mbist_start === 1'b0) begin
      selftest_stop = cycle;
      selftest_complete = cycle >= selftest_start + SELFTEST_DONE;
      return_from = cycle + (selftest_complete ? 1 : SELFTEST_ABANDONED_RETURN);
      selftest_state = SELFTEST_RETURNING;
      if (selftest_complete) begin
        selftest_complete_runs++;
        $display("self-test run %0d complete at edge S+%0d", selftest_runs, cycle - selftest_start);
      end else begin
        $display("self-test run %0d abandoned at edge S+%0d", selftest_runs, cycle - selftest_start);
      end
    end

    // a rise is mbist_start high after it was sampled low since the release
    if (mbist_start === 1'b1 && start_low) begin
      rise_edge = cycle;
    end
    start_low = mbist_start === 1'b0;
  endfunction

  // reset and stream rules at every edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      if (!in_reset) begin
        reset_scoreboard();
      end
      in_reset = 1'b1;
      release_edges = 0;
      quiet = 1'b1;
    end else if (release_edges < release_length()) begin
      if (release_edges == 0) begin
        release_edge = cycle;
      end
      in_reset = 1'b0;
      release_edges++;
      quiet = 1'b1;
    end else begin
      quiet = 1'b0;
    end
    // a scan shift in operation leaves nothing of the state to check
    if (scan_probe) begin
      quiet = 1'b1;
    end
    if (cycle > 3) begin
      checks_armed = 1'b1;
    end

    if (checks_armed && quiet && !scan_probe) begin
      if (s_cur_tready !== 1'b0 || s_prv_tready !== 1'b0 || m_out_tvalid !== 1'b0) begin
        fail($sformatf("port active in reset or before the synchronized release: s_cur_tready=%b s_prv_tready=%b m_out_tvalid=%b",
                       s_cur_tready, s_prv_tready, m_out_tvalid));
      end
    end

    if (checks_armed && midcycle_valid && rst_n && !scan_probe && !selftest_undefined &&
        midcycle_outputs !== {mbist_done, mbist_fail, s_cur_tready, s_prv_tready, m_out_tvalid, m_out_tlast, m_out_tuser,
                              m_out_tdata}) begin
      fail("an output changed in the second half of the cycle, after the inputs changed");
    end
    midcycle_valid = 1'b0;

    if (checks_armed && !quiet) begin
      if ($isunknown({s_cur_tready, s_prv_tready, m_out_tvalid})) begin
        fail($sformatf("unknown handshake output: s_cur_tready=%b s_prv_tready=%b m_out_tvalid=%b", s_cur_tready,
                       s_prv_tready, m_out_tvalid));
      end
      if (output_stalled && (m_out_tvalid !== 1'b1 || m_out_tdata !== stalled_data || m_out_tlast !== stalled_last ||
                             m_out_tuser !== stalled_user)) begin
        fail("m_out beat withdrawn or changed before it was taken");
      end
      if (s_prv_tready === 1'b1) begin
        drop_spatial_frames();
        if (previous_queue.size() == 0) begin
          fail("s_prv_tready high while no temporal frame waits for the previous stream");
        end
      end
      if (s_cur_tready === 1'b1) begin
        last_current_ready = cycle;
      end
      if (m_out_tvalid === 1'b1 && $isunknown({m_out_tlast, m_out_tuser})) begin
        fail("unknown m_out_tlast or m_out_tuser");
      end
    end

    current_taken = !quiet && s_cur_tvalid === 1'b1 && s_cur_tready === 1'b1;
    if (current_taken && first_accept_after_release < release_edge) begin
      first_accept_after_release = cycle;
    end
    previous_taken = !quiet && s_prv_tvalid === 1'b1 && s_prv_tready === 1'b1;
    if (previous_taken) begin
      accept_previous(s_prv_tdata, s_prv_tuser);
    end
    if (current_taken) begin
      accept_current(s_cur_tdata, s_cur_tuser);
    end
    output_taken = !quiet && m_out_tvalid === 1'b1 && m_out_tready === 1'b1;
    if (!quiet && m_out_tvalid === 1'b1) begin
      check_output_offer();
      if (m_out_tready === 1'b1 && output_frame < frame_state.size()) begin
        accept_output();
      end
    end
    output_stalled = !quiet && m_out_tvalid === 1'b1 && m_out_tready !== 1'b1;
    stalled_data = m_out_tdata;
    stalled_last = m_out_tlast;
    stalled_user = m_out_tuser;
    watch_selftest();

    if (error_count >= ERROR_LIMIT) begin
      finish_test();
    end
    if (cycle > cycle_limit) begin
      report_state();
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      finish_test();
    end
    ->monitor_done;
  end

  // beats of the frame at the output taken so far
  function automatic int output_beat();
    if (output_frame >= frame_state.size()) begin
      return 0;
    end
    return (output_row * frame_width[output_frame] + output_column) / 4;
  endfunction

  // stimulus, changed only at the falling edge
  function automatic bit may_offer(beat_t beat, longint last_accept);
    if (cycle - last_accept < longint'(beat.gap)) begin
      return 1'b0;
    end
    if (beat.after_serial >= 0) begin
      if (!current_accept_time.exists(beat.after_serial)) begin
        return 1'b0;
      end
      if (cycle - current_accept_time[beat.after_serial] < longint'(beat.after_delay)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    if (reset_countdown > 0) begin
      rst_n = 1'b0;
      reset_countdown--;
    end else begin
      rst_n = 1'b1;
    end
    test_mode = test_mode_wanted;
    scan_en = scan_en_wanted;
    mbist_start = start_wanted;

    if (!rst_n) begin
      current_holding = 1'b0;
      previous_holding = 1'b0;
      current_last_accept = cycle;
      previous_last_accept = cycle;
    end else begin
      if (current_holding && current_taken) begin
        current_holding = 1'b0;
        current_accept_time[current_hold.serial] = cycle;
        current_last_accept = cycle;
      end
      if (previous_holding && previous_taken) begin
        previous_holding = 1'b0;
        previous_last_accept = cycle;
      end
      if (!current_holding && current_beats.size() > 0 && may_offer(current_beats[0], current_last_accept)) begin
        current_hold = current_beats.pop_front();
        current_holding = 1'b1;
      end
      if (!previous_holding && previous_beats.size() > 0 && may_offer(previous_beats[0], previous_last_accept)) begin
        previous_hold = previous_beats.pop_front();
        previous_holding = 1'b1;
      end
    end

    s_cur_tvalid = current_holding;
    s_cur_tdata = current_holding ? current_hold.data : {random_next(STREAM_CURRENT), random_next(STREAM_CURRENT)};
    s_cur_tuser = current_holding ? current_hold.user : 2'(random_next(STREAM_CURRENT));
    s_cur_tlast = current_holding ? current_hold.last : 1'(random_next(STREAM_CURRENT));
    s_prv_tvalid = previous_holding;
    s_prv_tdata = previous_holding ? previous_hold.data : {random_next(STREAM_PREVIOUS), random_next(STREAM_PREVIOUS)};
    s_prv_tuser = previous_holding ? previous_hold.user[0] : 1'(random_next(STREAM_PREVIOUS));
    s_prv_tlast = previous_holding ? previous_hold.last : 1'(random_next(STREAM_PREVIOUS));

    case (ready_mode)
      READY_LOW: begin
        m_out_tready = 1'b0;
      end
      READY_RANDOM: begin
        m_out_tready = random_chance(STREAM_READY, ready_percent);
      end
      READY_HOLD_BEAT: begin
        m_out_tready = !(output_frame == hold_frame && output_beat() >= hold_beat);
      end
      READY_PULSE: begin
        if (pulse_countdown == 0) begin
          m_out_tready = 1'b1;
          pulse_countdown = random_range(STREAM_READY, 1, 12);
        end else begin
          m_out_tready = 1'b0;
          pulse_countdown--;
        end
      end
      default: begin
        m_out_tready = 1'b1;
      end
    endcase

    // hold back the last beat of each frame
    if (stall_frame_end && m_out_tvalid === 1'b1 && output_frame < frame_state.size() &&
        output_row == frame_height[output_frame] - 1 && output_column + 4 == frame_width[output_frame]) begin
      frame_end_wait++;
      if (frame_end_wait <= FRAME_END_STALL) begin
        m_out_tready = 1'b0;
      end
    end else begin
      frame_end_wait = 0;
    end
  end

  // test helpers
  task automatic step(int cycles);
    repeat (cycles) begin
      @(monitor_done);
    end
  endtask

  task automatic request_reset(int cycles);
    reset_countdown = cycles;
    current_beats.delete();
    previous_beats.delete();
    step(1);
  endtask

  task automatic wait_release();
    while (reset_countdown > 0 || !rst_n || release_edges < release_length()) begin
      step(1);
    end
  endtask

  // a beat offered at the release is taken at the fourth edge, or at the second in test mode
  task automatic check_first_accept();
    while (first_accept_after_release < release_edge && cycle < release_edge + 50) begin
      step(1);
    end
    if (first_accept_after_release != release_edge + release_length()) begin
      fail($sformatf("beat offered at the release of reset taken at edge %0d after the release, expected edge %0d",
                     first_accept_after_release < release_edge ? -1 : first_accept_after_release - release_edge + 1,
                     release_length() + 1));
    end
  endtask

  // outputs settle after the rising edge and must not follow the inputs that change at the falling edge
  always @(posedge clk) begin
    #(period_ns / 4.0);
    midcycle_outputs = {mbist_done, mbist_fail, s_cur_tready, s_prv_tready, m_out_tvalid, m_out_tlast, m_out_tuser,
                        m_out_tdata};
    midcycle_valid = 1'b1;
  end

  // handshake outputs fall with rst_n, before any edge
  always @(negedge rst_n) begin
    if (cycle > 3) begin
      #(period_ns / 4.0);
      if (s_cur_tready !== 1'b0 || s_prv_tready !== 1'b0 || m_out_tvalid !== 1'b0) begin
        fail($sformatf("port still active %0.2f ns after rst_n fell: s_cur_tready=%b s_prv_tready=%b m_out_tvalid=%b",
                       period_ns / 4.0, s_cur_tready, s_prv_tready, m_out_tvalid));
      end
      if (mbist_done !== 1'b0 || mbist_fail !== 12'h000) begin
        fail($sformatf("self-test result not clear %0.2f ns after rst_n fell: mbist_done=%b mbist_fail=%b",
                       period_ns / 4.0, mbist_done, mbist_fail));
      end
    end
  end

  // stimulus builders
  class stimulus;

    static function int stimulus_gap(int mode, int stream);
      int choice;
      if (mode == GAP_PACED || mode == GAP_ROW_START) begin
        return PACED_GAP;
      end
      if (mode == GAP_RANDOM) begin
        choice = random_range(stream, 0, 99);
        if (choice < 60) begin
          return 0;
        end
        if (choice < 90) begin
          return random_range(stream, 1, 6);
        end
        return random_range(stream, 10, 80);
      end
      return 0;
    endfunction

    static function beat_t new_beat(logic [63:0] data, logic [1:0] user, logic last, int gap);
      beat_t beat;
      beat.data = data;
      beat.user = user;
      beat.last = last;
      beat.gap = gap;
      beat.serial = -1;
      beat.after_serial = -1;
      beat.after_delay = 0;
      return beat;
    endfunction

    static function int push_current(beat_t beat);
      beat.serial = current_serial;
      current_serial++;
      current_beats.push_back(beat);
      return beat.serial;
    endfunction

    static function void push_previous(beat_t beat);
      beat.serial = previous_serial;
      previous_serial++;
      previous_beats.push_back(beat);
    endfunction

    static function logic [63:0] configuration_word(int width, int height, int scale, int temporal);
      logic [63:0] word;
      word = {random_next(STREAM_DATA), random_next(STREAM_DATA)};
      word[9:0] = 10'(width);
      word[25:16] = 10'(height);
      word[39:32] = 8'(scale);
      word[48] = 1'(temporal);
      return word;
    endfunction

    // other bits, tlast and tuser[0] of a configuration beat carry noise
    static function void push_configuration(int width, int height, int scale, int temporal);
      void'(push_current(new_beat(configuration_word(width, height, scale, temporal),
                                  {1'b1, 1'(random_next(STREAM_DATA))}, 1'(random_next(STREAM_DATA)),
                                  stimulus_gap(current_gap_mode, STREAM_DATA))));
    endfunction

    static function int clamp_pixel(int value);
      if (value < 0) begin
        return 0;
      end
      if (value > 1023) begin
        return 1023;
      end
      return value;
    endfunction

    static function void make_pictures(int width, int rows, int pattern);
      int amplitude;
      int level;
      int block_level[64];
      int extremes[8];
      int drift;
      extremes = '{0, 1, 2, 3, 1020, 1021, 1022, 1023};
      picture_current.delete();
      picture_previous.delete();
      amplitude = random_range(STREAM_DATA, 0, 90);
      level = random_range(STREAM_DATA, 0, 1023);
      foreach (block_level[k]) begin
        block_level[k] = random_range(STREAM_DATA, 40, 900);
      end
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < width; column++) begin
          case (pattern)
            PATTERN_RANDOM: begin
              picture_current.push_back(random_range(STREAM_DATA, 0, 1023));
            end
            PATTERN_FLAT: begin
              picture_current.push_back(level);
            end
            PATTERN_EXTREME: begin
              if (random_chance(STREAM_DATA, 70)) begin
                picture_current.push_back(extremes[random_range(STREAM_DATA, 0, 7)]);
              end else begin
                picture_current.push_back(random_range(STREAM_DATA, 0, 1023));
              end
            end
            PATTERN_SPECKLE: begin
              picture_current.push_back(clamp_pixel(block_level[(row / 8 % 8) * 8 + column / 8 % 8] *
                                                    random_range(STREAM_DATA, 30, 170) / 100));
            end
            PATTERN_NOISE: begin
              picture_current.push_back(clamp_pixel(noise_level + (row + column) * noise_slope / 4 +
                                                    random_range(STREAM_DATA, -noise_amplitude, noise_amplitude)));
            end
            default: begin
              picture_current.push_back(clamp_pixel(100 + (row * 7 + column * 11) % 700 +
                                                    random_range(STREAM_DATA, -amplitude, amplitude)));
            end
          endcase
        end
      end
      drift = random_range(STREAM_DATA, 0, 40);
      foreach (picture_current[k]) begin
        if (pattern == PATTERN_RANDOM || pattern == PATTERN_EXTREME) begin
          picture_previous.push_back(random_range(STREAM_DATA, 0, 1023));
        end else begin
          picture_previous.push_back(clamp_pixel(picture_current[k] + random_range(STREAM_DATA, -drift, drift)));
        end
      end
    endfunction

    // four pixels with noise in the unused container bits
    static function logic [63:0] pack_beat(bit previous, int first);
      logic [63:0] word;
      for (int lane = 0; lane < 4; lane++) begin
        word[16 * lane +: 10] = 10'(previous ? picture_previous[first + lane] : picture_current[first + lane]);
        word[16 * lane + 10 +: 6] = 6'(random_next(STREAM_DATA));
      end
      return word;
    endfunction

    // beats of rows 0 to rows-1 of a frame; the previous stream follows previous_mode
    static function void push_frame_rows(int width, int rows, bit temporal, int pattern);
      int beats;
      int row_beats;
      int first_serial;
      int serial;
      int gap;
      logic start;
      logic last;
      beat_t beat;
      make_pictures(width, rows, pattern);
      row_beats = width / 4;
      beats = rows * row_beats;
      first_serial = -1;
      for (int index = 0; index < beats; index++) begin
        start = (index == 0);
        last = ((index + 1) % row_beats == 0);
        if (framing_noise && index > 0) begin
          start = random_chance(STREAM_DATA, 15);
          last = random_chance(STREAM_DATA, 30) ? !last : last;
        end
        gap = stimulus_gap(current_gap_mode, STREAM_DATA);
        if (current_gap_mode == GAP_ROW_START && index % row_beats == 0) begin
          gap = row_start_gaps[0];
        end else if (current_gap_mode == GAP_ROW_START && index % row_beats == 1) begin
          gap = row_start_gaps[1];
        end
        serial = push_current(new_beat(pack_beat(1'b0, 4 * index), {1'b0, start}, last, gap));
        if (index == 0) begin
          first_serial = serial;
        end
      end
      if (!temporal || previous_mode == PREVIOUS_NONE) begin
        return;
      end
      for (int index = 0; index < beats; index++) begin
        start = (index == 0);
        last = ((index + 1) % row_beats == 0);
        if (framing_noise && index > 0) begin
          start = random_chance(STREAM_DATA, 15);
          last = random_chance(STREAM_DATA, 30) ? !last : last;
        end
        beat = new_beat(pack_beat(1'b1, 4 * index), {1'b0, start}, last,
                        stimulus_gap(previous_gap_mode, STREAM_DATA));
        if (previous_mode == PREVIOUS_BEHIND) begin
          beat.after_serial = first_serial + index;
          beat.after_delay = BEHIND_DELAY;
        end else if (previous_mode == PREVIOUS_PACED) begin
          beat.gap = 0;
          if (index > 0 && random_chance(STREAM_DATA, 50)) begin
            beat.after_serial = first_serial + index - 1;
            beat.after_delay = PACED_GAP + random_range(STREAM_DATA, -6, 6);
          end else begin
            beat.after_serial = first_serial + index;
            beat.after_delay = random_range(STREAM_DATA, 0, 5);
          end
        end
        push_previous(beat);
      end
    endfunction

    static function void push_frame(int width, int height, bit temporal, int pattern);
      push_frame_rows(width, height, temporal, pattern);
    endfunction

    // a previous frame offered on its own, optionally without its start of frame
    static function void push_previous_only(int width, int height, bit with_start);
      make_pictures(width, height, PATTERN_TEXTURE);
      for (int index = 0; index < width * height / 4; index++) begin
        push_previous(new_beat(pack_beat(1'b1, 4 * index), {1'b0, with_start && index == 0},
                               (index + 1) % (width / 4) == 0, stimulus_gap(previous_gap_mode, STREAM_DATA)));
      end
    endfunction

    static function void push_stray_current(int count);
      for (int index = 0; index < count; index++) begin
        void'(push_current(new_beat({random_next(STREAM_DATA), random_next(STREAM_DATA)}, 2'b00,
                                    1'(random_next(STREAM_DATA)), 0)));
      end
    endfunction

    static function void push_stray_previous(int count);
      for (int index = 0; index < count; index++) begin
        push_previous(new_beat({random_next(STREAM_DATA), random_next(STREAM_DATA)}, 2'b00,
                               1'(random_next(STREAM_DATA)), 0));
      end
    endfunction

  endclass

  function automatic bit all_done();
    if (current_beats.size() > 0 || previous_beats.size() > 0 || current_holding || previous_holding) begin
      return 1'b0;
    end
    if (current_open >= 0) begin
      return 1'b0;
    end
    for (int frame = 0; frame < frame_state.size(); frame++) begin
      if (frame_state[frame] == FRAME_LIVE) begin
        return 1'b0;
      end
      if (frame_state[frame] == FRAME_CHECKED && frame_output_pixels[frame] < frame_width[frame] * frame_height[frame]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_state();
    $display("state: %0d current beats queued, %0d previous beats queued, output at frame %0d row %0d column %0d",
             current_beats.size(), previous_beats.size(), output_frame, output_row, output_column);
    for (int frame = 0; frame < frame_state.size(); frame++) begin
      if (frame_state[frame] != FRAME_DEAD) begin
        $display("  frame %0d %0dx%0d %s: input %0d/%0d current, %0d previous, output %0d pixels", frame,
                 frame_width[frame], frame_height[frame], mode_name(frame_temporal[frame]),
                 frame_current_beats[frame], frame_beats(frame), frame_previous_beats[frame],
                 frame_output_pixels[frame]);
      end
    end
  endfunction

  task automatic wait_done(int timeout, string label);
    int waited;
    waited = 0;
    while (!all_done() && waited < timeout) begin
      step(1);
      waited++;
    end
    if (!all_done()) begin
      report_state();
      fail($sformatf("%s: not finished after %0d cycles", label, timeout));
    end
    step(64);
  endtask

  task automatic start_bench();
    wait_release();
    step(4);
  endtask

  function automatic void print_frames_summary();
    int checked;
    checked = 0;
    for (int frame = 0; frame < frame_state.size(); frame++) begin
      if (frame_state[frame] == FRAME_CHECKED) begin
        checked++;
      end
    end
    $display("%0d frames checked pixel by pixel, %0d configuration beats ignored, %0d current and %0d previous beats discarded",
             checked, ignored_configurations, discarded_current, discarded_previous);
  endfunction

  function automatic void seed_streams(int value);
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 32'h9e3779b9 ^ (32'(value) * 32'h85ebca6b) ^ (32'(stream + 1) * 32'hc2b2ae35);
      if (random_state[stream] == 0) begin
        random_state[stream] = 1;
      end
    end
  endfunction

  // +test=A,B runs A, then B in the same run
  function automatic void split_tests();
    int first;
    first = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        test_list.push_back(test_name.substr(first, position - 1));
        first = position + 1;
      end
    end
  endfunction

  // A test that follows another starts from the settings of a run of its own, and from the seed that a run of its
  // own would have, one higher for each earlier run of the same test.
  task automatic next_test(int index);
    int repeats;
    wait_done(20000, "frames of the test before");
    repeats = 0;
    for (int earlier = 0; earlier < index; earlier++) begin
      if (test_list[earlier] == test_list[index]) begin
        repeats++;
      end
    end
    seed_streams(seed + repeats);
    $display("test %s follows, seed %0d", test_list[index], seed + repeats);
    current_gap_mode = GAP_NONE;
    previous_gap_mode = GAP_NONE;
    previous_mode = PREVIOUS_FREE;
    framing_noise = 1'b0;
    measure_latency = 1'b0;
    check_frame_end = 1'b0;
    worst_latency = 0;
    latency_groups = 0;
    worst_frame_end = 0;
    stall_frame_end = 1'b0;
    frame_end_wait = 0;
    ready_mode = READY_HIGH;
    ready_driver_stop = 1'b0;
    overlap_stall_request = 1'b0;
    discarded_current = 0;
    discarded_previous = 0;
    ignored_configurations = 0;
  endtask

  // tests
  task automatic run_throughput(bit temporal);
    int frames;
    int width;
    int height;
    real interval;
    real overall;
    frames = 4;
    width = 64;
    height = 48;
    stimulus::push_configuration(width, height, temporal ? 24 : 16, int'(temporal));
    for (int frame = 0; frame < frames; frame++) begin
      stimulus::push_frame(width, height, temporal, frame % 2 == 0 ? PATTERN_TEXTURE : PATTERN_SPECKLE);
    end
    wait_done(frames * 5 * width * height + 20000, "throughput frames");
    if (frame_first_output.size() < frames || frame_first_output[frames - 1] < 0) begin
      fail("throughput frames incomplete");
      return;
    end
    interval = real'(frame_first_output[frames - 1] - frame_first_output[0]) / real'((frames - 1) * width * height);
    overall = real'(frame_last_output[frames - 1] - current_cycle[0]) / real'(frames * width * height);
    $display("%0d back-to-back %0dx%0d %s frames: %0d cycles from the first output beat of frame 0 to that of frame %0d",
             frames, width, height, mode_name(int'(temporal)), frame_first_output[frames - 1] - frame_first_output[0],
             frames - 1);
    $display("first input beat to last output beat: %0d cycles, %0.3f cycles per pixel with fill and drain",
             frame_last_output[frames - 1] - current_cycle[0], overall);
    $display("FIGURE cycles_per_pixel %0.3f", interval);
    if (interval > PIXEL_INTERVAL_LIMIT) begin
      fail($sformatf("%0.3f cycles per pixel over whole frames, limit %0.1f", interval, PIXEL_INTERVAL_LIMIT));
    end
  endtask

  task automatic run_idle();
    stimulus::push_configuration(32, 24, 40, 1);
    step(4000);
    if (frame_state.size() != 0) begin
      fail("a frame started in the idle run");
    end
  endtask

  task automatic run_latency();
    int widths[4];
    int heights[4];
    int temporals[4];
    widths = '{8, 8, 24, 20};
    heights = '{4, 6, 8, 5};
    temporals = '{0, 1, 1, 0};
    measure_latency = 1'b1;
    check_frame_end = 1'b1;
    current_gap_mode = GAP_PACED;
    previous_mode = PREVIOUS_PACED;
    for (int frame = 0; frame < 4; frame++) begin
      stimulus::push_configuration(widths[frame], heights[frame], random_range(STREAM_DATA, 1, 255), temporals[frame]);
      stimulus::push_frame(widths[frame], heights[frame], temporals[frame] != 0,
                           frame == 3 ? PATTERN_EXTREME : PATTERN_TEXTURE);
    end
    wait_done(60000, "latency frames");
    $display("%0d bounded groups measured, worst %0d cycles; worst frame end %0d cycles", latency_groups, worst_latency,
             worst_frame_end);
    if (latency_groups == 0) begin
      fail("no bounded group measured");
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // slow rows whose last beat and the next row's first beats come close together
  task automatic run_pacing();
    measure_latency = 1'b1;
    check_frame_end = 1'b1;
    current_gap_mode = GAP_ROW_START;
    previous_mode = PREVIOUS_PACED;
    row_start_gaps = '{12, 0};
    stimulus::push_configuration(32, 10, 20, 0);
    stimulus::push_frame(32, 10, 1'b0, PATTERN_TEXTURE);
    row_start_gaps = '{9, 0};
    stimulus::push_configuration(32, 10, 20, 1);
    stimulus::push_frame(32, 10, 1'b1, PATTERN_TEXTURE);
    wait_done(60000, "paced rows");
    $display("%0d bounded groups measured, worst %0d cycles", latency_groups, worst_latency);
  endtask

  task automatic run_sizes();
    // each frame's last beat held under a stall
    stall_frame_end = 1'b1;
    stimulus::push_configuration(8, 4, 60, 1);
    stimulus::push_frame(8, 4, 1'b1, PATTERN_TEXTURE);
    stimulus::push_configuration(512, 4, 16, 0);
    stimulus::push_frame(512, 4, 1'b0, PATTERN_SPECKLE);
    stimulus::push_configuration(8, 512, 200, 1);
    stimulus::push_frame(8, 512, 1'b1, PATTERN_TEXTURE);
    stimulus::push_configuration(8, 4, 255, 0);
    stimulus::push_frame(8, 4, 1'b0, PATTERN_EXTREME);

    // strong noise at the smallest scale puts most weights on the interpolated slopes of the table
    noise_level = 800;
    noise_slope = 0;
    noise_amplitude = 250;
    stimulus::push_configuration(64, 32, 1, 0);
    stimulus::push_frame(64, 32, 1'b0, PATTERN_NOISE);
    wait_done(60000, "size frames");
  endtask

  task automatic run_configuration();
    int position;

    // legal settings, then illegal beats that must leave them alone
    stimulus::push_configuration(16, 6, 1, 1);
    stimulus::push_frame(16, 6, 1'b1, PATTERN_TEXTURE);
    stimulus::push_configuration(12, 5, 255, 0);
    stimulus::push_configuration(6, 10, 200, 1);
    stimulus::push_configuration(516, 5, 200, 1);
    stimulus::push_configuration(0, 5, 200, 1);
    stimulus::push_configuration(1020, 5, 200, 1);
    stimulus::push_configuration(12, 3, 200, 1);
    stimulus::push_configuration(12, 513, 200, 1);
    stimulus::push_configuration(12, 0, 200, 1);
    stimulus::push_configuration(12, 5, 0, 1);
    stimulus::push_frame(12, 5, 1'b0, PATTERN_SPECKLE);

    // a configuration beat in mid-frame applies to the next frame only
    stimulus::push_configuration(20, 7, 40, 1);
    stimulus::push_frame(20, 7, 1'b1, PATTERN_TEXTURE);
    position = current_beats.size() - 17;
    current_beats.insert(position, stimulus::new_beat(stimulus::configuration_word(8, 9, 5, 0), 2'b11, 1'b1, 0));
    stimulus::push_frame(8, 9, 1'b0, PATTERN_TEXTURE);

    // configuration and start of frame in adjacent cycles
    stimulus::push_configuration(28, 4, 90, 1);
    stimulus::push_frame(28, 4, 1'b1, PATTERN_RANDOM);

    // the last legal configuration before the start of frame wins
    stimulus::push_configuration(8, 4, 3, 1);
    stimulus::push_configuration(24, 8, 130, 1);
    stimulus::push_configuration(13, 5, 7, 0);
    stimulus::push_configuration(16, 5, 7, 0);
    stimulus::push_frame(16, 5, 1'b0, PATTERN_FLAT);

    // a configuration beat right after the start of frame waits for the next frame
    current_beats.insert(current_beats.size() - 19,
                         stimulus::new_beat(stimulus::configuration_word(16, 5, 200, 0), 2'b10, 1'b0, 0));
    stimulus::push_frame(16, 5, 1'b0, PATTERN_EXTREME);
    stimulus::push_configuration(32, 4, 17, 1);
    stimulus::push_frame(32, 4, 1'b1, PATTERN_SPECKLE);
    stimulus::push_configuration(8, 8, 230, 1);
    stimulus::push_frame(8, 8, 1'b1, PATTERN_TEXTURE);
    wait_done(40000, "configuration frames");
    print_frames_summary();
    if (ignored_configurations != 9) begin
      fail($sformatf("%0d illegal configuration beats seen, 9 sent", ignored_configurations));
    end
  endtask

  // m_out_tready patterns, with a stall whenever a frame starts while an older one drains
  task automatic drive_ready();
    int choice;
    int hold;
    while (!ready_driver_stop) begin
      if (overlap_stall_request) begin
        overlap_stall_request = 1'b0;
        ready_mode = READY_LOW;
        hold = random_range(STREAM_READY, 300, 900);
      end else begin
        choice = random_range(STREAM_READY, 0, 99);
        hold = random_range(STREAM_READY, 20, 400);
        if (choice < 25) begin
          ready_mode = READY_HIGH;
        end else if (choice < 55) begin
          ready_mode = READY_RANDOM;
          ready_percent = random_range(STREAM_READY, 10, 90);
        end else if (choice < 80) begin
          ready_mode = READY_PULSE;
        end else begin
          ready_mode = READY_LOW;
          hold = random_range(STREAM_READY, 200, 1500);
        end
      end
      for (int wait_cycle = 0; wait_cycle < hold && !ready_driver_stop && !(overlap_stall_request && ready_mode != READY_LOW);
           wait_cycle++) begin
        step(1);
      end
    end
    ready_mode = READY_HIGH;
  endtask

  task automatic run_backpressure();
    int width;
    int height;
    int temporal;
    current_gap_mode = GAP_RANDOM;
    previous_gap_mode = GAP_RANDOM;
    ready_driver_stop = 1'b0;
    for (int frame = 0; frame < 5; frame++) begin
      width = 4 * random_range(STREAM_DATA, 2, 12);
      height = random_range(STREAM_DATA, 4, 14);
      temporal = (random_range(STREAM_DATA, 0, 2) != 0) ? 1 : 0;
      stimulus::push_configuration(width, height, random_range(STREAM_DATA, 1, 255), temporal);
      stimulus::push_frame(width, height, temporal != 0, random_range(STREAM_DATA, 0, PATTERNS - 1));
    end
    overlap_stall_request = 1'b0;
    fork
      drive_ready();
      begin
        wait_done(300000, "back-pressure frames");
        ready_driver_stop = 1'b1;
      end
    join
    print_frames_summary();
  endtask

  task automatic run_reset();
    int frame;
    // reset of minimum length in mid-frame, then beats offered at the release
    stimulus::push_configuration(16, 8, 20, 1);
    stimulus::push_frame(16, 8, 1'b1, PATTERN_TEXTURE);
    while (current_data.size() < 12) begin
      step(1);
    end
    request_reset(4);
    stimulus::push_configuration(12, 6, 50, 1);
    stimulus::push_frame(12, 6, 1'b1, PATTERN_SPECKLE);
    wait_release();
    check_first_accept();
    wait_done(20000, "frame after the mid-frame reset");

    // default settings after reset, then reset while the output is stalled
    request_reset(4);
    frame = frame_state.size();
    stimulus::push_frame_rows(DEFAULT_WIDTH, 5, 1'b0, PATTERN_TEXTURE);
    wait_release();
    check_first_accept();
    for (int waited = 0; waited < 30000 && (frame_output_pixels.size() <= frame || frame_output_pixels[frame] < 2 * DEFAULT_WIDTH);
         waited++) begin
      step(1);
    end
    if (frame_output_pixels.size() <= frame || frame_output_pixels[frame] < 2 * DEFAULT_WIDTH) begin
      report_state();
      fail("a frame with the default settings gave fewer than two output rows");
    end else if (frame_temporal[frame] != 0 || frame_width[frame] != DEFAULT_WIDTH) begin
      fail("bench lost the default settings");
    end
    ready_mode = READY_LOW;
    stimulus::push_frame_rows(DEFAULT_WIDTH, 2, 1'b0, PATTERN_TEXTURE);
    step(1200);
    if (m_out_tvalid !== 1'b1) begin
      fail("no output beat waiting before the reset in the output stall");
    end
    request_reset(4);
    ready_mode = READY_HIGH;
    stimulus::push_configuration(8, 6, 9, 1);
    stimulus::push_frame(8, 6, 1'b1, PATTERN_EXTREME);
    wait_release();
    check_first_accept();
    wait_done(20000, "frame after the reset in the output stall");

    // scan shift inside a reset in test mode, whose release is not synchronized
    // scan_en opens every clock gate, so registers without a reset load whatever is at their inputs.
    test_mode_wanted = 1'b1;
    scan_en_wanted = 1'b1;
    request_reset(8);
    step(5);
    scan_en_wanted = 1'b0;
    stimulus::push_configuration(8, 4, 70, 1);
    stimulus::push_frame(8, 4, 1'b1, PATTERN_SPECKLE);
    wait_release();
    check_first_accept();
    wait_done(20000, "frame after the reset in test mode");
    test_mode_wanted = 1'b0;
    print_frames_summary();
  endtask

  task automatic run_framing();
    framing_noise = 1'b1;
    stimulus::push_configuration(16, 6, 30, 1);
    stimulus::push_stray_current(3);
    stimulus::push_stray_previous(2);
    stimulus::push_frame(16, 6, 1'b1, PATTERN_TEXTURE);
    stimulus::push_stray_current(2);

    // the previous frame arrives first without its start of frame
    stimulus::push_configuration(12, 4, 70, 1);
    previous_mode = PREVIOUS_NONE;
    stimulus::push_frame(12, 4, 1'b1, PATTERN_SPECKLE);
    stimulus::push_previous_only(12, 4, 1'b0);
    previous_mode = PREVIOUS_FREE;
    stimulus::make_pictures(12, 4, PATTERN_SPECKLE);
    for (int index = 0; index < 12; index++) begin
      stimulus::push_previous(stimulus::new_beat(stimulus::pack_beat(1'b1, 4 * index),
                                                 {1'b0, index == 0 || random_chance(STREAM_DATA, 20)},
                                                 random_chance(STREAM_DATA, 50), 0));
    end
    stimulus::push_configuration(8, 5, 11, 0);
    stimulus::push_frame(8, 5, 1'b0, PATTERN_TEXTURE);
    stimulus::push_stray_current(1);

    // six beats of an 8x4 frame, then a new frame whose first two beats end the old one
    framing_noise = 1'b0;
    stimulus::push_configuration(8, 4, 77, 0);
    stimulus::push_frame_rows(8, 3, 1'b0, PATTERN_TEXTURE);
    stimulus::push_frame(8, 4, 1'b0, PATTERN_RANDOM);
    stimulus::push_frame(8, 4, 1'b0, PATTERN_SPECKLE);
    framing_noise = 1'b1;
    stimulus::push_configuration(20, 6, 150, 1);
    stimulus::push_frame(20, 6, 1'b1, PATTERN_EXTREME);
    wait_done(40000, "framing frames");
    print_frames_summary();
    if (discarded_current != 12 || discarded_previous != 14) begin
      fail($sformatf("%0d current and %0d previous beats discarded, expected 12 and 14", discarded_current,
                     discarded_previous));
    end
  endtask

  task automatic run_previous();
    int frame;
    // previous stream offered long before the frame starts
    stimulus::push_previous_only(16, 6, 1'b1);
    step(200);
    previous_mode = PREVIOUS_NONE;
    stimulus::push_configuration(16, 6, 45, 1);
    stimulus::push_frame(16, 6, 1'b1, PATTERN_TEXTURE);
    wait_done(20000, "early previous stream");

    // one beat behind, a spatial frame, then temporal at another size with its stream offered during the spatial frame
    previous_mode = PREVIOUS_BEHIND;
    stimulus::push_configuration(16, 8, 60, 1);
    stimulus::push_frame(16, 8, 1'b1, PATTERN_SPECKLE);
    previous_mode = PREVIOUS_FREE;
    stimulus::push_configuration(12, 6, 33, 0);
    stimulus::push_frame(12, 6, 1'b0, PATTERN_TEXTURE);
    stimulus::push_configuration(20, 5, 99, 1);
    stimulus::push_frame(20, 5, 1'b1, PATTERN_TEXTURE);
    wait_done(30000, "late previous stream");

    // no previous stream: the block stalls, then reset
    previous_mode = PREVIOUS_NONE;
    frame = frame_state.size();
    stimulus::push_configuration(16, 32, 20, 1);
    stimulus::push_frame(16, 32, 1'b1, PATTERN_TEXTURE);
    last_current_ready = cycle;
    for (int waited = 0; waited < 8000 && cycle - last_current_ready < 500; waited++) begin
      step(1);
    end
    if (cycle - last_current_ready < 500) begin
      fail("s_cur_tready did not drop while the previous stream was missing");
    end
    if (frame_state.size() <= frame || frame_current_beats[frame] >= frame_beats(frame)) begin
      fail("whole current frame taken although its previous stream was missing");
    end else if (frame_output_pixels[frame] != 0) begin
      fail("output produced for a frame whose previous stream never arrived");
    end else begin
      $display("frame %0d stalled with %0d of %0d current beats taken", frame, frame_current_beats[frame],
               frame_beats(frame));
    end
    request_reset(4);
    previous_mode = PREVIOUS_FREE;
    stimulus::push_configuration(8, 6, 140, 1);
    stimulus::push_frame(8, 6, 1'b1, PATTERN_TEXTURE);
    wait_release();
    wait_done(20000, "frame after the stall");

    // more spatial frames in a row than the previous-frame queue holds, then temporal ones with an early stream
    stimulus::push_configuration(8, 4, 35, 0);
    for (int count = 0; count < 6; count++) begin
      stimulus::push_frame(8, 4, 1'b0, count % 2 == 0 ? PATTERN_TEXTURE : PATTERN_RANDOM);
    end
    stimulus::push_configuration(12, 4, 80, 1);
    stimulus::push_frame(12, 4, 1'b1, PATTERN_SPECKLE);
    stimulus::push_configuration(8, 5, 25, 0);
    for (int count = 0; count < 5; count++) begin
      stimulus::push_frame(8, 5, 1'b0, PATTERN_TEXTURE);
    end
    stimulus::push_configuration(8, 4, 12, 1);
    stimulus::push_frame(8, 4, 1'b1, PATTERN_TEXTURE);
    wait_done(20000, "spatial frames between temporal ones");
    print_frames_summary();
  endtask

  // self-test helpers, each returning just after the monitor has judged an edge
  task automatic wait_edge(longint target);
    while (cycle < target) begin
      step(1);
    end
  endtask

  // mbist_start sampled high from the next edge, S; returns after the decision at S+1
  task automatic start_run(string label, bit taken);
    int runs;
    int ignored;
    runs = selftest_runs;
    ignored = selftest_ignored;
    start_wanted = 1'b1;
    step(2);
    if (taken && selftest_runs != runs + 1) begin
      fail($sformatf("%s: rise of mbist_start not taken", label));
    end
    if (!taken && selftest_ignored != ignored + 1) begin
      fail($sformatf("%s: rise of mbist_start taken or not seen", label));
    end
  endtask

  // mbist_start sampled low first at edge F
  task automatic stop_run_at(longint target);
    wait_edge(target - 1);
    start_wanted = 1'b0;
    step(1);
  endtask

  task automatic wait_return(string label);
    for (int waited = 0; waited < 20000 && selftest_state != SELFTEST_IDLE; waited++) begin
      step(1);
    end
    if (selftest_state != SELFTEST_IDLE) begin
      fail($sformatf("%s: the block did not return after the self-test run", label));
    end
  endtask

  task automatic check_accepted_at_return(int serial, string label);
    step(1);
    if (!current_accept_time.exists(serial) || current_accept_time[serial] != selftest_return + 2) begin
      fail($sformatf("%s: beat offered during the run taken at edge %0d, expected E+2 = %0d", label,
                     current_accept_time.exists(serial) ? current_accept_time[serial] : -1, selftest_return + 2));
    end
  endtask

  // a frame with the settings in force, checked whole
  task automatic check_next_frame(int width, int height, bit temporal, int pattern, string label);
    int frame;
    frame = frame_state.size();
    stimulus::push_frame(width, height, temporal, pattern);
    wait_done(20000 + 5 * width * height, label);
    if (frame_state.size() <= frame || frame_state[frame] != FRAME_CHECKED ||
        frame_output_pixels[frame] != width * height) begin
      fail($sformatf("%s: frame not received whole", label));
    end
  endtask

  // a beat of the frame held under an output stall for some edges, counted from 0 in the frame
  task automatic wait_held_beat(int frame, int position, int edges);
    int held;
    held = 0;
    for (int waited = 0; waited < 5000 && held < edges; waited++) begin
      step(1);
      if (output_stalled && output_frame == frame && output_beat() == position) begin
        held++;
      end else begin
        held = 0;
      end
    end
    if (held < edges) begin
      report_state();
      fail($sformatf("beat %0d of frame %0d never held at the output", position, frame));
    end
  endtask

  // Scan chains, seen at scan_out, shift with scan_en high in operation too, so a netlist with chains cannot take a
  // rise with scan_en high and keep its state. The probe shifts in test mode and ends with a reset.
  task automatic probe_scan_chains(output bit present);
    present = 1'b0;
    scan_probe = 1'b1;
    test_mode_wanted = 1'b1;
    scan_en_wanted = 1'b1;
    for (int edge_index = 0; edge_index < 2 * SCAN_PROBE_EDGES; edge_index++) begin
      scan_in = edge_index < SCAN_PROBE_EDGES ? 8'hff : 8'h00;
      step(1);
      if (scan_out !== 8'h00) begin
        present = 1'b1;
      end
    end
    scan_in = 8'h00;
    scan_en_wanted = 1'b0;
    test_mode_wanted = 1'b0;
    step(2);
    request_reset(4);
    scan_probe = 1'b0;
    wait_release();
    step(4);
    if (present) begin
      $display("scan chains seen at scan_out");
    end else begin
      $display("no scan chain seen at scan_out");
    end
  endtask

  // a fault-free run, the settings kept through it, and two runs back to back
  task automatic run_selftest();
    int kept_serial;
    int late_serial;
    int start_serial;
    stimulus::push_configuration(24, 6, 77, 1);
    stimulus::push_frame(24, 6, 1'b1, PATTERN_TEXTURE);
    wait_done(20000, "frame before the self-test");

    // configuration beats taken at S and at S+1, the later one in force after the run, then a frame offered from S+2 on
    // with a stray previous-frame beat before it; the run's span is printed for a power window
    window_wanted = 1'b1;
    start_wanted = 1'b1;
    kept_serial = current_serial;
    stimulus::push_configuration(16, 5, 33, 1);
    step(1);
    late_serial = current_serial;
    stimulus::push_configuration(12, 7, 99, 1);
    start_serial = current_serial;
    stimulus::push_stray_previous(1);
    stimulus::push_frame(12, 7, 1'b1, PATTERN_SPECKLE);
    step(1);
    if (selftest_runs != 1) begin
      fail("fault-free run: rise of mbist_start not taken");
    end
    stop_run_at(selftest_start + SELFTEST_DONE + 40);
    wait_return("fault-free run");
    if (!current_accept_time.exists(kept_serial) || current_accept_time[kept_serial] != selftest_start ||
        !current_accept_time.exists(late_serial) || current_accept_time[late_serial] != selftest_start + 1) begin
      fail("fault-free run: configuration beats not taken at edges S and S+1");
    end
    check_accepted_at_return(start_serial, "fault-free run");
    wait_done(20000, "first frame after the self-test");
    if (discarded_previous != 1) begin
      fail($sformatf("%0d previous-frame beats discarded, the stray one expected", discarded_previous));
    end

    // two runs, mbist_start low for two edges between them, the first ending at the edge that completes it
    stimulus::push_configuration(12, 4, 200, 0);
    step(20);
    start_run("first of two runs", 1'b1);
    stop_run_at(selftest_start + SELFTEST_DONE);
    step(1);
    start_run("second of two runs", 1'b1);
    stop_run_at(selftest_start + SELFTEST_DONE + 3);
    wait_return("second of two runs");
    check_next_frame(12, 4, 1'b0, PATTERN_EXTREME, "first frame after two runs");
    print_frames_summary();
  endtask

  // start under an output stall at each beat of an 8x4 frame, then while the output flows
  task automatic run_selftest_stall();
    int frame;
    longint stop;
    bit temporal;
    stimulus::push_configuration(8, 4, 45, 0);
    for (int position = 0; position < 8; position++) begin
      temporal = position >= 4;
      if (position == 4) begin
        stimulus::push_configuration(8, 4, 150, 1);
      end
      frame = frame_state.size();
      hold_frame = frame;
      hold_beat = position;
      ready_mode = READY_HOLD_BEAT;
      stimulus::push_frame(8, 4, temporal, position % 2 == 0 ? PATTERN_TEXTURE : PATTERN_SPECKLE);
      wait_held_beat(frame, position, 3 + position);
      start_run($sformatf("stall at beat %0d", position), 1'b1);
      if (!output_abandon_pending) begin
        fail($sformatf("stall at beat %0d: no beat held at edge S+1", position));
      end

      // complete runs at the first and last beat, short ones between; even beats are taken during the run
      stop = selftest_start + ((position == 0 || position == 7) ? SELFTEST_DONE + 2 : 20 + 40 * position);
      if (position % 2 == 0) begin
        wait_edge(selftest_start + (position == 0 ? 1000 : 10));
        ready_mode = READY_HIGH;
      end
      stop_run_at(stop);
      if (position % 2 == 1) begin
        wait_edge(stop + 12);
        if (selftest_state != SELFTEST_RETURNING || selftest_return >= 0) begin
          fail($sformatf("stall at beat %0d: returned while the held beat waited", position));
        end
        ready_mode = READY_HIGH;
      end
      wait_return($sformatf("stall at beat %0d", position));
      check_next_frame(8, 4, temporal, PATTERN_RANDOM, $sformatf("first frame after the stall at beat %0d", position));
    end

    // mid-frame on both inputs: a held beat taken at S+1, random and pulsed m_out_tready
    for (int flow = 0; flow < 3; flow++) begin
      temporal = flow != 1;
      stimulus::push_configuration(20, 8, 1 + 90 * flow, int'(temporal));
      frame = frame_state.size();
      stimulus::push_frame(20, 8, temporal, PATTERN_SPECKLE);
      stimulus::push_frame(20, 8, temporal, PATTERN_TEXTURE);
      ready_mode = flow == 1 ? READY_RANDOM : flow == 2 ? READY_PULSE : READY_HIGH;
      for (int waited = 0; waited < 20000 && (frame_current_beats.size() < frame + 2 ||
                                              (temporal && frame_previous_beats[frame + 1] == 0)); waited++) begin
        step(1);
      end
      wait_edge(cycle + 5 + 7 * flow);
      if (flow == 0) begin
        ready_mode = READY_LOW;
        wait_held_beat(output_frame, output_beat(), 2);
      end
      start_wanted = 1'b1;
      step(1);
      current_beats.delete();
      previous_beats.delete();
      if (flow == 0) begin
        ready_mode = READY_HIGH;
      end
      step(1);
      if (selftest_state != SELFTEST_RUNNING || selftest_start != cycle - 1) begin
        fail($sformatf("flowing output %0d: rise of mbist_start not taken", flow));
      end
      stop_run_at(selftest_start + (flow == 0 ? SELFTEST_DONE + 1 : flow == 1 ? 300 : 2));
      wait_return($sformatf("flowing output %0d", flow));
      ready_mode = READY_HIGH;
      check_next_frame(20, 8, temporal, PATTERN_NOISE, $sformatf("first frame after flowing output %0d", flow));
    end
    hold_frame = -1;
    print_frames_summary();
  endtask

  // abandoned runs, rises that are not taken, and reset in a run
  task automatic run_selftest_abort();
    int stops[6];
    int start_serial;
    longint released;
    bit chains;
    stops = '{1, 3, 6, 100, 2600, SELFTEST_DONE - 1};
    probe_scan_chains(chains);

    stimulus::push_configuration(16, 6, 60, 1);
    stimulus::push_frame(16, 6, 1'b1, PATTERN_TEXTURE);
    wait_done(20000, "frame before the self-test");
    foreach (stops[index]) begin
      start_wanted = 1'b1;
      step(1);
      if (stops[index] == 1) begin
        start_wanted = 1'b0;
      end
      step(1);
      if (selftest_state == SELFTEST_IDLE || selftest_start != cycle - 1) begin
        fail($sformatf("run abandoned at S+%0d: rise of mbist_start not taken", stops[index]));
      end
      start_serial = current_serial;
      stimulus::push_frame(16, 6, 1'b1, PATTERN_SPECKLE);
      if (stops[index] > 1) begin
        stop_run_at(selftest_start + stops[index]);
      end
      wait_return($sformatf("run abandoned at S+%0d", stops[index]));
      check_accepted_at_return(start_serial, $sformatf("run abandoned at S+%0d", stops[index]));
      wait_done(20000, $sformatf("first frame after the run abandoned at S+%0d", stops[index]));
    end
    start_run("run complete at its first edge", 1'b1);
    stop_run_at(selftest_start + SELFTEST_DONE);
    wait_return("run complete at its first edge");
    check_next_frame(16, 6, 1'b1, PATTERN_EXTREME, "first frame after the shortest complete run");

    // an abandoned run whose held beat is taken well after F+5
    ready_mode = READY_HOLD_BEAT;
    hold_frame = frame_state.size();
    hold_beat = 5;
    stimulus::push_frame(16, 6, 1'b1, PATTERN_RANDOM);
    wait_held_beat(hold_frame, hold_beat, 6);
    start_run("abandoned run with a held beat", 1'b1);
    stop_run_at(selftest_start + 50);
    wait_edge(selftest_stop + 9);
    ready_mode = READY_HIGH;
    wait_return("abandoned run with a held beat");
    if (selftest_return < selftest_stop + 10) begin
      fail("abandoned run returned before its held beat was taken");
    end
    hold_frame = -1;
    check_next_frame(16, 6, 1'b1, PATTERN_TEXTURE, "first frame after the abandoned run with a held beat");

    // test_mode high at the edge after the rise: not taken, and ignored while mbist_start stays high
    test_mode_wanted = 1'b1;
    step(2);
    start_run("rise in test mode", 1'b0);
    released = cycle;
    check_next_frame(16, 6, 1'b1, PATTERN_SPECKLE, "frame after the rise in test mode");
    test_mode_wanted = 1'b0;
    wait_edge(released + SELFTEST_DONE + 200);
    check_next_frame(16, 6, 1'b1, PATTERN_TEXTURE, "frame with mbist_start high after test mode");
    start_wanted = 1'b0;
    step(3);
    start_run("rise after the one in test mode", 1'b1);
    stop_run_at(selftest_start + 40);
    wait_return("rise after the one in test mode");

    // test_mode high at S alone does not stop the run
    start_wanted = 1'b1;
    test_mode_wanted = 1'b1;
    step(1);
    test_mode_wanted = 1'b0;
    step(1);
    if (selftest_state != SELFTEST_RUNNING || selftest_start != cycle - 1) begin
      fail("rise with test_mode high at S alone not taken");
    end
    stop_run_at(selftest_start + 30);
    wait_return("rise with test_mode high at S alone");
    check_next_frame(16, 6, 1'b1, PATTERN_SPECKLE, "frame after the rise with test_mode high at S alone");

    // scan_en high at the edge after the rise, which shifts the chains of a netlist that has them
    if (chains) begin
      $display("rise with scan_en high left out: scan_en shifts the scan chains seen at scan_out");
    end else begin
      start_wanted = 1'b1;
      step(1);
      scan_en_wanted = 1'b1;
      step(1);
      scan_en_wanted = 1'b0;
      if (rise_taken || selftest_state != SELFTEST_IDLE) begin
        fail("rise with scan_en high at the edge after it taken");
      end
      for (int waited = 0; waited < 40; waited++) begin
        step(1);
        if (s_cur_tready !== 1'b1) begin
          fail("s_cur_tready low after a rise with scan_en high");
        end
      end

      // scan_en high in operation opens every clock gate, so the block starts again from a reset
      request_reset(4);
      wait_release();
      step(4);
      start_wanted = 1'b0;
      step(2);
      start_wanted = 1'b1;
      scan_en_wanted = 1'b1;
      step(1);
      scan_en_wanted = 1'b0;
      step(1);
      if (selftest_state != SELFTEST_RUNNING || selftest_start != cycle - 1) begin
        fail("rise with scan_en high at S alone not taken");
      end
      stop_run_at(selftest_start + 10);
      wait_return("rise with scan_en high at S alone");
      request_reset(4);
      wait_release();
      step(4);
    end

    // reset in a run, with mbist_start high through it, which is no rise
    stimulus::push_configuration(20, 6, 70, 1);
    start_run("run cut by reset", 1'b1);
    wait_edge(selftest_start + 2000);
    request_reset(4);
    stimulus::push_configuration(20, 6, 70, 1);
    stimulus::push_frame(20, 6, 1'b1, PATTERN_TEXTURE);
    wait_release();
    released = cycle;
    check_first_accept();
    wait_done(20000, "frame after the reset in a run");
    wait_edge(released + SELFTEST_DONE + 200);
    check_next_frame(20, 6, 1'b1, PATTERN_SPECKLE, "frame with mbist_start high through reset");
    if (selftest_state != SELFTEST_IDLE) begin
      fail("mbist_start high through reset taken as a rise");
    end
    start_wanted = 1'b0;
    step(2);
    start_run("rise after the reset", 1'b1);
    stop_run_at(selftest_start + 60);
    wait_return("rise after the reset");
    check_next_frame(20, 6, 1'b1, PATTERN_EXTREME, "first frame after the run that follows the reset");

    // test_mode high in a run is outside the specification and leaves its result undefined, but that result stays
    // until the next run, which starts from a clear one
    start_run("run with test_mode high in it", 1'b1);
    selftest_undefined = 1'b1;
    wait_edge(selftest_start + 1000);
    test_mode_wanted = 1'b1;
    step(20);
    test_mode_wanted = 1'b0;
    stop_run_at(selftest_start + SELFTEST_DONE + 4);
    wait_return("run with test_mode high in it");
    $display("result of the run with test_mode high in it: mbist_fail=%b", mbist_fail);
    step(50);
    start_run("run after the one with test_mode high", 1'b1);
    stop_run_at(selftest_start + SELFTEST_DONE + 4);
    wait_return("run after the one with test_mode high");
    check_next_frame(20, 6, 1'b1, PATTERN_TEXTURE, "first frame after the runs with test_mode high in one");
    print_frames_summary();
  endtask

  // a whole frame of the largest size after a run, for make bist-full-frame alone, since it takes 1.3 million cycles
  task automatic run_full_frame();
    cycle_limit = 3000000;
    stimulus::push_configuration(DEFAULT_WIDTH, DEFAULT_HEIGHT, DEFAULT_SCALE, 1);
    step(20);
    start_run("run before the full frame", 1'b1);
    stop_run_at(selftest_start + SELFTEST_DONE);
    wait_return("run before the full frame");
    check_next_frame(DEFAULT_WIDTH, DEFAULT_HEIGHT, 1'b1, PATTERN_SPECKLE, "full frame");
    print_frames_summary();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.25;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_streams(seed);
    split_tests();

    // settings before the first edge
    rst_n = 1'b0;
    reset_countdown = 8;
    test_mode = 1'b0;
    test_mode_wanted = 1'b0;
    scan_en = 1'b0;
    scan_en_wanted = 1'b0;
    scan_in = 8'h00;
    mbist_start = 1'b0;
    start_wanted = 1'b0;
    s_cur_tvalid = 1'b0;
    s_cur_tdata = '0;
    s_cur_tuser = '0;
    s_cur_tlast = 1'b0;
    s_prv_tvalid = 1'b0;
    s_prv_tdata = '0;
    s_prv_tuser = 1'b0;
    s_prv_tlast = 1'b0;
    m_out_tready = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    pulse_countdown = 0;
    ready_driver_stop = 1'b0;
    stall_frame_end = 1'b0;
    frame_end_wait = 0;
    cycle = 0;
    cycle_limit = 400000;
    error_count = 0;
    mismatch_count = 0;
    discarded_current = 0;
    discarded_previous = 0;
    ignored_configurations = 0;
    output_frame = 0;
    output_row = 0;
    output_column = 0;
    measure_latency = 1'b0;
    check_frame_end = 1'b0;
    worst_latency = 0;
    latency_groups = 0;
    worst_frame_end = 0;
    in_reset = 1'b0;
    release_edges = 0;
    checks_armed = 1'b0;
    quiet = 1'b1;
    current_taken = 1'b0;
    previous_taken = 1'b0;
    output_stalled = 1'b0;
    last_current_ready = 0;
    release_edge = 0;
    first_accept_after_release = 0;
    midcycle_valid = 1'b0;
    overlap_stall_request = 1'b0;
    current_holding = 1'b0;
    previous_holding = 1'b0;
    current_last_accept = 0;
    previous_last_accept = 0;
    current_serial = 0;
    previous_serial = 0;
    framing_noise = 1'b0;
    current_open = -1;
    shadow_width = DEFAULT_WIDTH;
    shadow_height = DEFAULT_HEIGHT;
    shadow_scale = DEFAULT_SCALE;
    shadow_temporal = 0;
    causality_reported = -1;
    current_gap_mode = GAP_NONE;
    previous_gap_mode = GAP_NONE;
    previous_mode = PREVIOUS_FREE;
    output_taken = 1'b0;
    start_low = 1'b0;
    rise_edge = -1;
    rise_taken = 1'b0;
    selftest_state = SELFTEST_IDLE;
    selftest_start = 0;
    selftest_stop = -1;
    selftest_return = -1;
    return_from = 0;
    done_edge = -1;
    selftest_complete = 1'b0;
    selftest_undefined = 1'b0;
    output_abandon_pending = 1'b0;
    fail_undefined = 1'b0;
    fail_kept = 12'h000;
    scan_probe = 1'b0;
    figure_printed = 1'b0;
    window_wanted = 1'b0;
    selftest_runs = 0;
    selftest_complete_runs = 0;
    selftest_ignored = 0;
    hold_frame = -1;
    hold_beat = 0;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
    join_none

    start_bench();
    foreach (test_list[index]) begin
      if (index > 0) begin
        next_test(index);
      end
      case (test_list[index])
        "workload": run_throughput(1'b1);
        "spatial": run_throughput(1'b0);
        "idle": run_idle();
        "latency": run_latency();
        "sizes": run_sizes();
        "config": run_configuration();
        "backpressure": run_backpressure();
        "reset": run_reset();
        "framing": run_framing();
        "previous": run_previous();
        "pacing": run_pacing();
        "selftest": run_selftest();
        "selftest_stall": run_selftest_stall();
        "selftest_abort": run_selftest_abort();
        "full_frame": run_full_frame();
        default: fail($sformatf("unknown test %s", test_list[index]));
      endcase
    end
    if (selftest_runs > 0 || selftest_ignored > 0) begin
      $display("%0d self-test runs taken, %0d of them complete, %0d rises not taken", selftest_runs,
               selftest_complete_runs, selftest_ignored);
    end
    finish_test();
  end

endmodule
