module nlm_stream_in
  import nlm_pkg::*;
#(
  parameter bit CURRENT = 1'b1,
  parameter int USER_BITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush_rst_n,
  input  logic scan_en,
  input  logic hold_start,
  input  logic flush_hold,
  // framing comes from the configured size alone, so tlast and the container padding are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] s_tdata,
  input  logic s_tvalid,
  output logic s_tready,
  input  logic s_tlast,
  input  logic [USER_BITS-1:0] s_tuser,
  input  logic frame_room,
  output logic frame_open,
  output frame_entry_t frame_opened,
  input  logic queue_push,
  input  frame_entry_t queue_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic queue_room,
  output logic beat_valid,
  output logic [3:0][PIXEL_BITS-1:0] beat_pixels,
  output beat_position_t beat_position,
  input  logic beat_accept,
  output logic beat_start,
  output logic [ROW_COUNT_BITS-1:0] start_row,
  output logic [ROW_COUNT_BITS-1:0] next_row,
  output logic [6:0] next_beat
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [3:0][PIXEL_BITS-1:0] pixels;
    logic start;
  } beat_t;

  logic data_clk;
  logic data_enable;
  logic refresh_entry;

  logic ready_q;
  logic ready_d;
  logic valid_q;
  logic [3:0][PIXEL_BITS-1:0] pin_pixels;
  logic [USER_BITS-1:0] pin_user;
  logic pin_valid;

  logic framing;
  logic [6:0] pin_beat;
  logic [9:0] pin_row;
  logic [6:0] pin_last_beat;
  logic [9:0] pin_last_row;
  logic config_beat;
  logic start_flag;
  logic opening;
  logic frame_beat;
  logic row_done;
  logic closing;
  logic start_available;
  logic [9:0] open_width;
  logic [9:0] open_height;

  logic at_last;
  logic at_last_next;
  logic framing_next;
  logic [6:0] pin_beat_next;
  logic [9:0] pin_row_next;
  logic [6:0] pin_last_beat_next;
  logic [9:0] pin_last_row_next;

  beat_t fifo [DEPTH];
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] fifo_count;
  logic [2:0] fifo_count_next;
  logic fifo_ok;
  logic frame_ok;
  beat_t head;
  logic head_start;
  logic [1:0] fifo_read_next;

  logic [6:0] core_beat;
  logic [9:0] core_row;
  logic [6:0] core_last_beat;
  logic [9:0] core_last_row;
  logic [ROW_COUNT_BITS-1:0] core_global;
  logic [2:0] core_macro;
  logic [COLUMN_COUNT_BITS-1:0] core_column;
  logic [6:0] start_last_beat;
  logic [9:0] start_last_row;
  logic core_row_done;
  logic core_frame_done;

  // pin registers, loaded while tready is high
  assign data_enable = ready_q | frame_beat | queue_push | refresh_entry;

  nlm_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_enable),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // The pin valid stays on the block reset, so that a configuration beat accepted in the edge that starts a
  // self-test still reaches the shadow register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_d <= 1'b0;
    end else begin
      valid_q <= s_tvalid;
      ready_d <= ready_q;
    end
  end

  always_ff @(posedge data_clk) begin
    if (ready_q) begin
      pin_pixels[0] <= s_tdata[9:0];
      pin_pixels[1] <= s_tdata[25:16];
      pin_pixels[2] <= s_tdata[41:32];
      pin_pixels[3] <= s_tdata[57:48];
      pin_user <= s_tuser;
    end
  end

  assign pin_valid = valid_q & ready_d;
  assign s_tready = ready_q;

  // framing at the pin side
  assign config_beat = CURRENT && pin_user[USER_BITS-1];
  assign start_flag = pin_user[0];
  assign opening = pin_valid && !config_beat && !framing && start_flag;
  assign frame_beat = pin_valid && !config_beat && (framing || start_flag);
  assign row_done = framing && frame_beat && pin_beat == pin_last_beat;
  assign closing = row_done && pin_row == pin_last_row;

  always_comb begin
    framing_next = framing;
    pin_beat_next = pin_beat;
    pin_row_next = pin_row;
    pin_last_beat_next = pin_last_beat;
    pin_last_row_next = pin_last_row;
    if (opening) begin
      framing_next = 1'b1;
      pin_beat_next = 7'd1;
      pin_row_next = 10'd0;
      pin_last_beat_next = 7'(open_width[9:2] - 8'd1);
      pin_last_row_next = open_height - 10'd1;
    end else if (row_done) begin
      pin_beat_next = 7'd0;
      pin_row_next = pin_row + 10'd1;
      framing_next = !closing;
    end else if (frame_beat) begin
      pin_beat_next = pin_beat + 7'd1;
    end
  end

  // the next beat at the pin is the last of the frame
  assign at_last_next = frame_beat && !opening ? (!row_done && pin_beat + 7'd1 == pin_last_beat && pin_row == pin_last_row)
                                               : at_last && !opening;

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      at_last <= 1'b0;
    end else begin
      at_last <= at_last_next;
    end
  end

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      framing <= 1'b0;
      pin_beat <= 7'd0;
      pin_row <= 10'd0;
      pin_last_beat <= 7'd0;
      pin_last_row <= 10'd0;
    end else begin
      framing <= framing_next;
      pin_beat <= pin_beat_next;
      pin_row <= pin_row_next;
      pin_last_beat <= pin_last_beat_next;
      pin_last_row <= pin_last_row_next;
    end
  end

  // fifo of frame beats
  assign fifo_count_next = fifo_count + 3'(frame_beat) - 3'(beat_accept);
  assign head = fifo[fifo_read];

  // start flag of the head beat from a register, as it selects the position that the sequencer checks
  assign fifo_read_next = fifo_read + 2'(beat_accept);

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      head_start <= 1'b0;
    end else if (frame_beat && fifo_write == fifo_read_next) begin
      head_start <= opening;
    end else begin
      head_start <= fifo[fifo_read_next].start;
    end
  end
  assign beat_valid = fifo_count != 3'd0;
  assign beat_pixels = head.pixels;

  always_ff @(posedge data_clk) begin
    if (frame_beat) begin
      fifo[fifo_write] <= '{pixels: pin_pixels, start: opening};
    end
  end

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count_next;
      if (frame_beat) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (beat_accept) begin
        fifo_read <= fifo_read + 2'd1;
      end
    end
  end

  // tready from a register, counting the beat that may already be on its way
  // It falls at the edge that starts a self-test and stays low through the run by its own input, as well as by the
  // flush reset.
  assign fifo_ok = fifo_count_next + 3'(ready_q) < 3'(DEPTH);
  assign frame_ok = framing_next ? (!ready_q || !at_last_next) : (start_available && !closing);

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= fifo_ok && frame_ok && !hold_start && !flush_hold;
    end
  end

  // core side position of the head beat
  // A start beat never ends a row, because a row has at least two beats.
  assign core_row_done = !head_start && core_beat == core_last_beat;
  assign core_frame_done = beat_accept && core_row_done && core_row == core_last_row;
  assign beat_start = head_start;
  assign next_row = core_global;
  assign next_beat = core_beat;

  if (CURRENT) begin : g_current
    frame_config_t shadow;
    logic [ROW_COUNT_BITS-1:0] pin_global;
    logic [2:0] pin_macro;
    logic [COLUMN_COUNT_BITS-1:0] pin_column;
    logic pin_incoming;
    frame_config_t parsed;
    logic legal;

    // configuration beats
    assign parsed.width = pin_pixels[0];
    assign parsed.height = pin_pixels[1];
    assign parsed.scale = pin_pixels[2][SCALE_BITS-1:0];
    assign parsed.temporal = pin_pixels[3][0];
    assign legal = parsed.width >= 10'd8 && parsed.width <= 10'd512 && parsed.width[1:0] == 2'd0
                   && parsed.height >= 10'd4 && parsed.height <= 10'd512 && parsed.scale != 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= DEFAULT_CONFIG;
      end else if (pin_valid && config_beat && legal) begin
        shadow <= parsed;
      end
    end

    // global row, macro and late column at the pin
    always_ff @(posedge clk or negedge flush_rst_n) begin
      if (!flush_rst_n) begin
        pin_global <= '0;
        pin_macro <= 3'd0;
        pin_column <= '0;
        pin_incoming <= 1'b0;
      end else begin
        if (frame_beat && pin_incoming) begin
          pin_column <= pin_column + 5'd4;
        end
        if (opening) begin
          pin_incoming <= 1'b0;
        end else if (row_done) begin
          pin_incoming <= pin_row >= 10'd2 && !closing;
        end
        if (row_done) begin
          pin_global <= pin_global + 1'b1;
          pin_macro <= pin_macro == 3'd5 ? 3'd0 : pin_macro + 3'd1;
        end
      end
    end

    assign open_width = shadow.width;
    assign open_height = shadow.height;
    assign start_available = frame_room;
    assign refresh_entry = 1'b0;
    assign start_row = core_global;
    assign frame_open = opening;
    assign frame_opened = '{settings: shadow, base_row: pin_global, base_macro: pin_macro, base_column: pin_column};
    assign queue_room = 1'b1;

    // the pin side cannot be two frames ahead, because a frame is longer than the fifo
    assign start_last_beat = pin_last_beat;
    assign start_last_row = pin_last_row;
    assign beat_position = '{row: core_global, macro: core_macro, beat: core_beat, incoming: core_row >= 10'd3,
                             column: core_column};

    always_ff @(posedge clk or negedge flush_rst_n) begin
      if (!flush_rst_n) begin
        core_beat <= 7'd0;
        core_row <= 10'd0;
        core_last_beat <= 7'd0;
        core_last_row <= 10'd0;
        core_global <= '0;
        core_macro <= 3'd0;
        core_column <= '0;
      end else if (beat_accept) begin
        if (head_start) begin
          core_last_beat <= start_last_beat;
          core_last_row <= start_last_row;
        end
        if (beat_position.incoming) begin
          core_column <= core_column + 5'd4;
        end
        if (core_row_done) begin
          core_beat <= 7'd0;
          core_row <= core_row == core_last_row ? 10'd0 : core_row + 10'd1;
          core_global <= core_global + 1'b1;
          core_macro <= core_macro == 3'd5 ? 3'd0 : core_macro + 3'd1;
        end else begin
          core_beat <= core_beat + 7'd1;
        end
      end
    end

  end else begin : g_previous
    frame_entry_t queue [4];
    logic [2:0] queue_write;
    logic [2:0] queue_read;
    logic [2:0] pin_pointer;
    logic [1:0] done_pending;
    frame_entry_t pin_entry;
    frame_entry_t head_entry;
    logic pin_entry_valid;
    logic refresh;
    logic skipping;
    logic popping;

    // The entry at the pin pointer is read through a register. It is marked stale for a cycle whenever the
    // pointer moves, and an entry is written only at a pointer that is not yet valid.
    assign skipping = !framing && pin_entry_valid && !pin_entry.settings.temporal;
    assign popping = queue_read != pin_pointer && (!queue[queue_read[1:0]].settings.temporal || done_pending != 2'd0);
    assign queue_room = 3'(queue_write - queue_read) < 3'd4;

    assign refresh = pin_pointer != queue_write && !pin_entry_valid;

    always_ff @(posedge data_clk) begin
      if (refresh) begin
        pin_entry <= queue[pin_pointer[1:0]];
      end
    end

    always_ff @(posedge clk or negedge flush_rst_n) begin
      if (!flush_rst_n) begin
        pin_entry_valid <= 1'b0;
      end else begin
        pin_entry_valid <= refresh || (pin_entry_valid && !skipping && !closing);
      end
    end

    // the start beat at the head belongs to the last frame opened at the pin
    always_ff @(posedge data_clk) begin
      if (opening) begin
        head_entry <= pin_entry;
      end
    end

    always_ff @(posedge data_clk) begin
      if (queue_push) begin
        queue[queue_write[1:0]] <= queue_entry;
      end
    end

    always_ff @(posedge clk or negedge flush_rst_n) begin
      if (!flush_rst_n) begin
        queue_write <= 3'd0;
        queue_read <= 3'd0;
        pin_pointer <= 3'd0;
        done_pending <= 2'd0;
      end else begin
        if (queue_push) begin
          queue_write <= queue_write + 3'd1;
        end
        if (skipping || closing) begin
          pin_pointer <= pin_pointer + 3'd1;
        end
        if (popping) begin
          queue_read <= queue_read + 3'd1;
        end
        done_pending <= done_pending + 2'(core_frame_done)
                        - 2'(popping && queue[queue_read[1:0]].settings.temporal);
      end
    end

    assign refresh_entry = refresh;
    assign start_row = head_entry.base_row;
    assign open_width = pin_entry.settings.width;
    assign open_height = pin_entry.settings.height;
    assign start_available = pin_entry_valid && pin_entry.settings.temporal;
    assign frame_open = 1'b0;
    assign frame_opened = '0;

    assign start_last_beat = 7'(head_entry.settings.width[9:2] - 8'd1);
    assign start_last_row = head_entry.settings.height - 10'd1;
    assign beat_position = head_start
        ? '{row: head_entry.base_row, macro: head_entry.base_macro, beat: 7'd0, incoming: 1'b0,
            column: head_entry.base_column}
        : '{row: core_global, macro: core_macro, beat: core_beat, incoming: core_row >= 10'd3, column: core_column};

    always_ff @(posedge clk or negedge flush_rst_n) begin
      if (!flush_rst_n) begin
        core_beat <= 7'd0;
        core_row <= 10'd0;
        core_last_beat <= 7'd0;
        core_last_row <= 10'd0;
        core_global <= '0;
        core_macro <= 3'd0;
        core_column <= '0;
      end else if (beat_accept && head_start) begin
        core_last_beat <= start_last_beat;
        core_last_row <= start_last_row;
        core_beat <= 7'd1;
        core_row <= 10'd0;
        core_global <= head_entry.base_row;
        core_macro <= head_entry.base_macro;
        core_column <= head_entry.base_column;
      end else if (beat_accept) begin
        if (beat_position.incoming) begin
          core_column <= core_column + 5'd4;
        end
        if (core_row_done) begin
          core_beat <= 7'd0;
          core_row <= core_row == core_last_row ? 10'd0 : core_row + 10'd1;
          core_global <= core_global + 1'b1;
          core_macro <= core_macro == 3'd5 ? 3'd0 : core_macro + 3'd1;
        end else begin
          core_beat <= core_beat + 7'd1;
        end
      end
    end

  end

endmodule
