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
    .m_out_tuser(m_out_tuser)
  );

  // run settings
  string test_name;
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
  logic [68:0] midcycle_outputs;
  bit midcycle_valid;
  longint first_accept_after_release;
  bit overlap_stall_request;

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
  int ready_mode;
  int ready_percent;
  int pulse_countdown;
  bit ready_driver_stop;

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
  function automatic void compute_expected(int frame, int rows);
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
      current[k] = (beat < frame_current_beats[frame]) ? beat_pixel(current_data[frame_current_base[frame] + beat], k % 4) : 0;
      previous[k] = 0;
      if (frame_temporal[frame] != 0 && frame_previous_base[frame] >= 0 && beat < frame_previous_beats[frame]) begin
        previous[k] = beat_pixel(previous_data[frame_previous_base[frame] + beat], k % 4);
      end
    end
    filtered = filter_rows(current, previous, width, frame_height[frame], frame_scale[frame], frame_temporal[frame] != 0,
                           rows);
    for (int k = 0; k < rows * width; k++) begin
      expected_pixels[frame_output_base[frame] + k] = filtered[k];
    end
  endfunction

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
    compute_expected(frame, frame_height[frame]);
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
    compute_expected(frame, rows);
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

  function automatic void reset_scoreboard();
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
      fail("m_out_tvalid high with no frame started since reset");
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
    expected_last = (output_column + 4 == width);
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
    end else if (release_edges < 3) begin
      if (release_edges == 0) begin
        release_edge = cycle;
      end
      in_reset = 1'b0;
      release_edges++;
      quiet = 1'b1;
    end else begin
      quiet = 1'b0;
    end
    if (cycle > 3) begin
      checks_armed = 1'b1;
    end

    if (checks_armed && quiet) begin
      if (s_cur_tready !== 1'b0 || s_prv_tready !== 1'b0 || m_out_tvalid !== 1'b0) begin
        fail($sformatf("port active in reset or before the synchronized release: s_cur_tready=%b s_prv_tready=%b m_out_tvalid=%b",
                       s_cur_tready, s_prv_tready, m_out_tvalid));
      end
    end

    if (checks_armed && midcycle_valid && rst_n &&
        midcycle_outputs !== {s_cur_tready, s_prv_tready, m_out_tvalid, m_out_tlast, m_out_tuser, m_out_tdata}) begin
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
    while (reset_countdown > 0 || !rst_n || release_edges < 3) begin
      step(1);
    end
  endtask

  // a beat offered at the release is taken at the fourth edge
  task automatic check_first_accept();
    while (first_accept_after_release < release_edge && cycle < release_edge + 50) begin
      step(1);
    end
    if (first_accept_after_release != release_edge + 3) begin
      fail($sformatf("beat offered at the release of reset taken at edge %0d after the release, expected edge 4",
                     first_accept_after_release < release_edge ? -1 : first_accept_after_release - release_edge + 1));
    end
  endtask

  // outputs settle after the rising edge and must not follow the inputs that change at the falling edge
  always @(posedge clk) begin
    #(period_ns / 4.0);
    midcycle_outputs = {s_cur_tready, s_prv_tready, m_out_tvalid, m_out_tlast, m_out_tuser, m_out_tdata};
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
    end
  end

  function automatic int stimulus_gap(int mode, int stream);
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

  function automatic beat_t new_beat(logic [63:0] data, logic [1:0] user, logic last, int gap);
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

  function automatic int push_current(beat_t beat);
    beat.serial = current_serial;
    current_serial++;
    current_beats.push_back(beat);
    return beat.serial;
  endfunction

  function automatic void push_previous(beat_t beat);
    beat.serial = previous_serial;
    previous_serial++;
    previous_beats.push_back(beat);
  endfunction

  function automatic logic [63:0] configuration_word(int width, int height, int scale, int temporal);
    logic [63:0] word;
    word = {random_next(STREAM_DATA), random_next(STREAM_DATA)};
    word[9:0] = 10'(width);
    word[25:16] = 10'(height);
    word[39:32] = 8'(scale);
    word[48] = 1'(temporal);
    return word;
  endfunction

  // other bits, tlast and tuser[0] of a configuration beat carry noise
  function automatic void push_configuration(int width, int height, int scale, int temporal);
    void'(push_current(new_beat(configuration_word(width, height, scale, temporal),
                                {1'b1, 1'(random_next(STREAM_DATA))}, 1'(random_next(STREAM_DATA)),
                                stimulus_gap(current_gap_mode, STREAM_DATA))));
  endfunction

  function automatic int clamp_pixel(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 1023) begin
      return 1023;
    end
    return value;
  endfunction

  function automatic void make_pictures(int width, int rows, int pattern);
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
  function automatic logic [63:0] pack_beat(bit previous, int first);
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[16 * lane +: 10] = 10'(previous ? picture_previous[first + lane] : picture_current[first + lane]);
      word[16 * lane + 10 +: 6] = 6'(random_next(STREAM_DATA));
    end
    return word;
  endfunction

  // beats of rows 0 to rows-1 of a frame; the previous stream follows previous_mode
  function automatic void push_frame_rows(int width, int rows, bit temporal, int pattern);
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

  function automatic void push_frame(int width, int height, bit temporal, int pattern);
    push_frame_rows(width, height, temporal, pattern);
  endfunction

  // a previous frame offered on its own, optionally without its start of frame
  function automatic void push_previous_only(int width, int height, bit with_start);
    make_pictures(width, height, PATTERN_TEXTURE);
    for (int index = 0; index < width * height / 4; index++) begin
      push_previous(new_beat(pack_beat(1'b1, 4 * index), {1'b0, with_start && index == 0},
                             (index + 1) % (width / 4) == 0, stimulus_gap(previous_gap_mode, STREAM_DATA)));
    end
  endfunction

  function automatic void push_stray_current(int count);
    for (int index = 0; index < count; index++) begin
      void'(push_current(new_beat({random_next(STREAM_DATA), random_next(STREAM_DATA)}, 2'b00,
                                  1'(random_next(STREAM_DATA)), 0)));
    end
  endfunction

  function automatic void push_stray_previous(int count);
    for (int index = 0; index < count; index++) begin
      push_previous(new_beat({random_next(STREAM_DATA), random_next(STREAM_DATA)}, 2'b00, 1'(random_next(STREAM_DATA)),
                             0));
    end
  endfunction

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
    push_configuration(width, height, temporal ? 24 : 16, int'(temporal));
    for (int frame = 0; frame < frames; frame++) begin
      push_frame(width, height, temporal, frame % 2 == 0 ? PATTERN_TEXTURE : PATTERN_SPECKLE);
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
    push_configuration(32, 24, 40, 1);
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
      push_configuration(widths[frame], heights[frame], random_range(STREAM_DATA, 1, 255), temporals[frame]);
      push_frame(widths[frame], heights[frame], temporals[frame] != 0, frame == 3 ? PATTERN_EXTREME : PATTERN_TEXTURE);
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
    push_configuration(32, 10, 20, 0);
    push_frame(32, 10, 1'b0, PATTERN_TEXTURE);
    row_start_gaps = '{9, 0};
    push_configuration(32, 10, 20, 1);
    push_frame(32, 10, 1'b1, PATTERN_TEXTURE);
    wait_done(60000, "paced rows");
    $display("%0d bounded groups measured, worst %0d cycles", latency_groups, worst_latency);
  endtask

  task automatic run_sizes();
    push_configuration(8, 4, 60, 1);
    push_frame(8, 4, 1'b1, PATTERN_TEXTURE);
    push_configuration(512, 4, 16, 0);
    push_frame(512, 4, 1'b0, PATTERN_SPECKLE);
    push_configuration(8, 512, 200, 1);
    push_frame(8, 512, 1'b1, PATTERN_TEXTURE);
    push_configuration(8, 4, 255, 0);
    push_frame(8, 4, 1'b0, PATTERN_EXTREME);

    // strong noise at the smallest scale puts most weights on the interpolated slopes of the table
    noise_level = 800;
    noise_slope = 0;
    noise_amplitude = 250;
    push_configuration(64, 32, 1, 0);
    push_frame(64, 32, 1'b0, PATTERN_NOISE);
    wait_done(60000, "size frames");
  endtask

  task automatic run_configuration();
    int position;

    // legal settings, then illegal beats that must leave them alone
    push_configuration(16, 6, 1, 1);
    push_frame(16, 6, 1'b1, PATTERN_TEXTURE);
    push_configuration(12, 5, 255, 0);
    push_configuration(6, 10, 200, 1);
    push_configuration(516, 5, 200, 1);
    push_configuration(0, 5, 200, 1);
    push_configuration(1020, 5, 200, 1);
    push_configuration(12, 3, 200, 1);
    push_configuration(12, 513, 200, 1);
    push_configuration(12, 0, 200, 1);
    push_configuration(12, 5, 0, 1);
    push_frame(12, 5, 1'b0, PATTERN_SPECKLE);

    // a configuration beat in mid-frame applies to the next frame only
    push_configuration(20, 7, 40, 1);
    push_frame(20, 7, 1'b1, PATTERN_TEXTURE);
    position = current_beats.size() - 17;
    current_beats.insert(position, new_beat(configuration_word(8, 9, 5, 0), 2'b11, 1'b1, 0));
    push_frame(8, 9, 1'b0, PATTERN_TEXTURE);

    // configuration and start of frame in adjacent cycles
    push_configuration(28, 4, 90, 1);
    push_frame(28, 4, 1'b1, PATTERN_RANDOM);

    // the last legal configuration before the start of frame wins
    push_configuration(8, 4, 3, 1);
    push_configuration(24, 8, 130, 1);
    push_configuration(13, 5, 7, 0);
    push_configuration(16, 5, 7, 0);
    push_frame(16, 5, 1'b0, PATTERN_FLAT);

    // a configuration beat right after the start of frame waits for the next frame
    current_beats.insert(current_beats.size() - 19, new_beat(configuration_word(16, 5, 200, 0), 2'b10, 1'b0, 0));
    push_frame(16, 5, 1'b0, PATTERN_EXTREME);
    push_configuration(32, 4, 17, 1);
    push_frame(32, 4, 1'b1, PATTERN_SPECKLE);
    push_configuration(8, 8, 230, 1);
    push_frame(8, 8, 1'b1, PATTERN_TEXTURE);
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
      push_configuration(width, height, random_range(STREAM_DATA, 1, 255), temporal);
      push_frame(width, height, temporal != 0, random_range(STREAM_DATA, 0, PATTERNS - 1));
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
    push_configuration(16, 8, 20, 1);
    push_frame(16, 8, 1'b1, PATTERN_TEXTURE);
    while (current_data.size() < 12) begin
      step(1);
    end
    request_reset(4);
    push_configuration(12, 6, 50, 1);
    push_frame(12, 6, 1'b1, PATTERN_SPECKLE);
    wait_release();
    check_first_accept();
    wait_done(20000, "frame after the mid-frame reset");

    // default settings after reset, then reset while the output is stalled
    request_reset(4);
    frame = frame_state.size();
    push_frame_rows(DEFAULT_WIDTH, 5, 1'b0, PATTERN_TEXTURE);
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
    push_frame_rows(DEFAULT_WIDTH, 2, 1'b0, PATTERN_TEXTURE);
    step(1200);
    if (m_out_tvalid !== 1'b1) begin
      fail("no output beat waiting before the reset in the output stall");
    end
    request_reset(4);
    ready_mode = READY_HIGH;
    push_configuration(8, 6, 9, 1);
    push_frame(8, 6, 1'b1, PATTERN_EXTREME);
    wait_release();
    check_first_accept();
    wait_done(20000, "frame after the reset in the output stall");
    print_frames_summary();
  endtask

  task automatic run_framing();
    framing_noise = 1'b1;
    push_configuration(16, 6, 30, 1);
    push_stray_current(3);
    push_stray_previous(2);
    push_frame(16, 6, 1'b1, PATTERN_TEXTURE);
    push_stray_current(2);

    // the previous frame arrives first without its start of frame
    push_configuration(12, 4, 70, 1);
    previous_mode = PREVIOUS_NONE;
    push_frame(12, 4, 1'b1, PATTERN_SPECKLE);
    push_previous_only(12, 4, 1'b0);
    previous_mode = PREVIOUS_FREE;
    make_pictures(12, 4, PATTERN_SPECKLE);
    for (int index = 0; index < 12; index++) begin
      push_previous(new_beat(pack_beat(1'b1, 4 * index), {1'b0, index == 0 || random_chance(STREAM_DATA, 20)},
                             random_chance(STREAM_DATA, 50), 0));
    end
    push_configuration(8, 5, 11, 0);
    push_frame(8, 5, 1'b0, PATTERN_TEXTURE);
    push_stray_current(1);

    // six beats of an 8x4 frame, then a new frame whose first two beats end the old one
    framing_noise = 1'b0;
    push_configuration(8, 4, 77, 0);
    push_frame_rows(8, 3, 1'b0, PATTERN_TEXTURE);
    push_frame(8, 4, 1'b0, PATTERN_RANDOM);
    push_frame(8, 4, 1'b0, PATTERN_SPECKLE);
    framing_noise = 1'b1;
    push_configuration(20, 6, 150, 1);
    push_frame(20, 6, 1'b1, PATTERN_EXTREME);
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
    push_previous_only(16, 6, 1'b1);
    step(200);
    previous_mode = PREVIOUS_NONE;
    push_configuration(16, 6, 45, 1);
    push_frame(16, 6, 1'b1, PATTERN_TEXTURE);
    wait_done(20000, "early previous stream");

    // one beat behind, a spatial frame, then temporal at another size with its stream offered during the spatial frame
    previous_mode = PREVIOUS_BEHIND;
    push_configuration(16, 8, 60, 1);
    push_frame(16, 8, 1'b1, PATTERN_SPECKLE);
    previous_mode = PREVIOUS_FREE;
    push_configuration(12, 6, 33, 0);
    push_frame(12, 6, 1'b0, PATTERN_TEXTURE);
    push_configuration(20, 5, 99, 1);
    push_frame(20, 5, 1'b1, PATTERN_TEXTURE);
    wait_done(30000, "late previous stream");

    // no previous stream: the block stalls, then reset
    previous_mode = PREVIOUS_NONE;
    frame = frame_state.size();
    push_configuration(16, 32, 20, 1);
    push_frame(16, 32, 1'b1, PATTERN_TEXTURE);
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
    push_configuration(8, 6, 140, 1);
    push_frame(8, 6, 1'b1, PATTERN_TEXTURE);
    wait_release();
    wait_done(20000, "frame after the stall");

    // more spatial frames in a row than the previous-frame queue holds, then temporal ones with an early stream
    push_configuration(8, 4, 35, 0);
    for (int count = 0; count < 6; count++) begin
      push_frame(8, 4, 1'b0, count % 2 == 0 ? PATTERN_TEXTURE : PATTERN_RANDOM);
    end
    push_configuration(12, 4, 80, 1);
    push_frame(12, 4, 1'b1, PATTERN_SPECKLE);
    push_configuration(8, 5, 25, 0);
    for (int count = 0; count < 5; count++) begin
      push_frame(8, 5, 1'b0, PATTERN_TEXTURE);
    end
    push_configuration(8, 4, 12, 1);
    push_frame(8, 4, 1'b1, PATTERN_TEXTURE);
    wait_done(20000, "spatial frames between temporal ones");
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
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b) ^ (32'(stream + 1) * 32'hc2b2ae35);
      if (random_state[stream] == 0) begin
        random_state[stream] = 1;
      end
    end

    // settings before the first edge
    rst_n = 1'b0;
    reset_countdown = 8;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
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
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
    join_none

    start_bench();
    case (test_name)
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
