module nlm_sequencer
  import nlm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic frame_open,
  input  frame_entry_t frame_opened,
  output logic frame_room,
  input  logic [1:0] beat_valid,
  input  beat_position_t [1:0] beat_position,
  input  logic [1:0] beat_start,
  input  logic [1:0][ROW_COUNT_BITS-1:0] start_row,
  output logic [1:0] beat_accept,
  input  logic [1:0][ROW_COUNT_BITS-1:0] next_row,
  input  logic [1:0][6:0] next_beat,
  input  logic [1:0] write_ready,
  input  logic [1:0] write_pending,
  output logic [7:0] read_address,
  output logic [1:0] read_turn,
  output logic [1:0][5:0] read_macros,
  output window_fill_t [1:0] fill,
  output window_command_t [1:0] command,
  output logic [1:0] issue_valid,
  output logic [SCALE_BITS-1:0] issue_scale,
  output issue_tag_t issue_tag,
  input  logic beat_taken
);

  typedef struct packed {
    logic valid;
    logic [6:0] from_a;
    logic [6:0] from_b;
    logic last;
    logic late;
    logic temporal;
    logic [2:0] late_slot;
  } operation_t;

  typedef struct packed {
    logic late;
    logic [2:0] cycle;
    logic [6:0][3:0] late_column;
    logic [SCALE_BITS-1:0] scale;
    issue_tag_t tag;
  } issue_t;

  // a beat at (row, beat) lies before the position (next_r, next_b)
  function automatic logic reached(input logic [ROW_COUNT_BITS-1:0] next_r, input logic [6:0] next_b,
                                   input logic [ROW_COUNT_BITS-1:0] row, input logic [6:0] beat);
    logic signed [ROW_COUNT_BITS-1:0] difference;
    difference = next_r - row;
    return difference > 0 || (difference == 0 && next_b > beat);
  endfunction

  // advance into a pixel from the columns left to the right of it
  function automatic advance_t advance_kind(input logic row_start, input logic [9:0] left);
    if (row_start) begin
      return ADVANCE_ROW;
    end else if (left > 10'd2) begin
      return ADVANCE_SHIFT;
    end else if (left == 10'd2) begin
      return ADVANCE_MIRROR_5;
    end else if (left == 10'd1) begin
      return ADVANCE_MIRROR_3;
    end else begin
      return ADVANCE_MIRROR_1;
    end
  endfunction

  function automatic advance_t advance_after(input logic row_start, input logic [9:0] left);
    if (row_start || left > 10'd3) begin
      return ADVANCE_SHIFT;
    end else if (left == 10'd3) begin
      return ADVANCE_MIRROR_5;
    end else if (left == 10'd2) begin
      return ADVANCE_MIRROR_3;
    end else begin
      return ADVANCE_MIRROR_1;
    end
  endfunction

  function automatic logic frame_exists(input logic [2:0] tag, input logic [2:0] opened, input logic [2:0] retired);
    return 3'(tag - retired) < 3'(opened - retired);
  endfunction

  // frame table
  frame_entry_t table_entry [4];
  logic [2:0] open_count;
  logic [2:0] retire_count;

  // column generator
  logic [2:0] gen_tag;
  logic gen_prepared;
  logic gen_active;
  logic [9:0] gen_y;
  logic [7:0] gen_word;
  logic [1:0] gen_turn;
  logic [ROW_COUNT_BITS-1:0] gen_pass;
  logic [2:0] gen_macro;
  logic [COLUMN_COUNT_BITS-1:0] gen_late_column;
  logic [7:0] gen_last_word;
  logic [ROW_COUNT_BITS-1:0] gen_needed_row;
  logic gen_late;
  logic gen_temporal;
  logic gen_last_pass;
  logic [1:0] gen_top_rows;
  logic [1:0] gen_bottom_rows;
  logic [6:0][5:0] gen_row_macro;
  logic [5:0] gen_macros_needed;
  frame_entry_t gen_entry;
  frame_entry_t gen_frame;
  logic gen_fresh;
  logic gen_frame_end;
  logic gen_prepare;
  logic [9:0] setup_below;
  logic [6:0][5:0] setup_row_macro;
  logic [5:0] turn_macros;
  logic [1:0][ROW_COUNT_BITS-1:0] write_row;
  logic [1:0][6:0] write_beat;
  logic [1:0] written;
  logic lookahead_space;
  logic late_space;
  logic operate;
  logic word_end;
  operation_t operation;
  operation_t stage_1;
  operation_t stage_2;
  operation_t stage_3;
  logic [2:0] lookahead_avail;
  logic [2:0] lookahead_reserved;

  // early stream
  logic [2:0] early_tag;
  logic early_top;
  logic [9:0] early_below;
  logic early_start;
  logic [9:0] early_left;
  logic [2:0] early_cycle;
  logic early_ready;
  logic [2:0] early_slot;
  frame_entry_t early_entry;
  frame_config_t early_size;
  logic early_drain;
  logic early_last_row;
  logic early_row_end;
  logic early_frame_end;
  logic early_first;
  logic early_final;
  logic early_final_next;
  logic early_can;
  logic issue_early;
  logic early_done;
  logic advance_wanted;
  advance_t target_kind;
  logic target_temporal;
  logic [2:0] target_pops;
  logic advance;

  // late stream
  logic late_top;
  logic [9:0] late_below;
  logic late_start;
  logic [9:0] late_left;
  logic [1:0] late_phase;
  logic [2:0] late_near;
  logic late_step;
  logic [ROW_COUNT_BITS-1:0] late_need_row;
  logic [ROW_COUNT_BITS-1:0] late_need_row_after;
  logic [6:0] late_need_beat;
  logic [COLUMN_COUNT_BITS-1:0] late_base;
  logic [COLUMN_COUNT_BITS-1:0] late_release;
  logic [6:0][3:0] late_index;
  logic [2:0] late_slot;
  frame_entry_t late_entry;
  frame_config_t late_size;
  logic late_has;
  logic late_last_row;
  logic late_row_end;
  logic late_frame_end;
  logic late_final;
  logic incoming_ready;
  logic [6:0] late_following_beat;
  logic late_beat_step;
  logic [1:0] arrived_current;
  logic [1:0] arrived_following;
  logic [1:0] arrived;
  logic late_moved;
  logic issue_late;
  logic late_done;
  logic [COLUMN_COUNT_BITS-1:0] late_next_base;
  logic [9:0] late_next_left;
  advance_t late_kind;

  logic [3:0] ahead;
  logic [5:0] credits;
  logic [1:0] grant;
  issue_t issue;
  logic issue_any;
  logic first_valid;
  logic first_temporal;
  advance_t first_advance;
  advance_t first_advance_temporal;
  // one copy of the issued cycle for each window, as each drives the wide selects of its window
  issue_t [1:0] first_issue;
  logic second_valid;
  logic second_temporal;
  logic [SCALE_BITS-1:0] second_scale;
  issue_tag_t second_tag;

  // frame table, filled when the current port accepts a start of frame
  assign frame_room = 3'(open_count - retire_count) < 3'd4;

  always_ff @(posedge clk) begin
    if (frame_open) begin
      table_entry[open_count[1:0]] <= frame_opened;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= 3'd0;
    end else if (frame_open) begin
      open_count <= open_count + 3'd1;
    end
  end

  // column generator, pass set up over two cycles
  assign gen_entry = table_entry[gen_tag[1:0]];
  assign gen_frame_end = word_end && gen_word == gen_last_word && gen_last_pass;
  assign gen_prepare = !gen_prepared && !gen_active && gen_fresh;
  assign setup_below = gen_frame.settings.height - 10'd1 - gen_y;

  // the entry is read through a register, valid from the second cycle after the frame is known
  always_ff @(posedge clk) begin
    gen_frame <= gen_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_fresh <= 1'b0;
    end else begin
      gen_fresh <= frame_exists(gen_tag, open_count, retire_count) && !gen_frame_end;
    end
  end

  always_comb begin
    logic signed [3:0] offset;
    logic signed [3:0] delta;
    logic signed [4:0] macro_sum;
    logic [2:0] macro_index;
    for (int i = 0; i < 7; i++) begin
      offset = 4'(i - 3);
      if (offset < 0 && 3'(gen_top_rows) < 3'(-offset)) begin
        delta = -4'(2 * int'(gen_top_rows)) - offset;
      end else if (offset > 0 && 3'(gen_bottom_rows) < 3'(offset)) begin
        delta = 4'(2 * int'(gen_bottom_rows)) - offset;
      end else begin
        delta = offset;
      end
      macro_sum = 5'(gen_macro) + 5'(delta);
      if (macro_sum < 0) begin
        macro_index = 3'(macro_sum + 5'sd6);
      end else if (macro_sum > 5'sd5) begin
        macro_index = 3'(macro_sum - 5'sd6);
      end else begin
        macro_index = 3'(macro_sum);
      end
      setup_row_macro[i] = (gen_late && delta == 4'sd3) ? 6'd0 : 6'(1) << macro_index;
    end
  end

  // read permission, the newest row of the pass written up to this word
  for (genvar p = 0; p < 2; p++) begin : g_written
    assign written[p] = reached(next_row[p], next_beat[p], gen_needed_row, gen_word[7:1])
                        && !(write_pending[p] && write_row[p] == gen_needed_row && write_beat[p] == gen_word[7:1]);
  end

  assign lookahead_space = lookahead_reserved <= 3'(LOOKAHEAD_COLUMNS - 2);
  assign late_space = !gen_late || 5'(gen_late_column + 5'd2 - late_release) <= 5'd16;
  assign operate = gen_active
                   && (gen_turn != 2'd0 || (written[0] && (written[1] || !gen_temporal) && lookahead_space && late_space));
  assign word_end = operate && gen_turn == 2'd3;

  always_comb begin
    case (gen_turn)
      2'd0: turn_macros = 6'b010001;
      2'd1: turn_macros = 6'b100010;
      2'd2: turn_macros = 6'b000100;
      default: turn_macros = 6'b001000;
    endcase
  end

  assign read_address = gen_word;
  assign read_turn = gen_turn;
  assign read_macros[0] = operate ? gen_macros_needed & turn_macros : 6'd0;
  assign read_macros[1] = gen_temporal ? read_macros[0] : 6'd0;

  always_comb begin
    operation.valid = operate;
    operation.last = gen_turn == 2'd3;
    operation.late = gen_late;
    operation.temporal = gen_temporal;
    operation.late_slot = gen_late_column[3:1];
    for (int i = 0; i < 7; i++) begin
      operation.from_a[i] = gen_row_macro[i][3'(gen_turn)];
      operation.from_b[i] = gen_turn[1] ? 1'b0 : gen_row_macro[i][4 + int'(gen_turn[0])];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_tag <= 3'd0;
      gen_prepared <= 1'b0;
      gen_active <= 1'b0;
      gen_y <= 10'd0;
      gen_word <= 8'd0;
      gen_turn <= 2'd0;
      gen_pass <= '0;
      gen_macro <= 3'd0;
      gen_late_column <= '0;
      gen_last_word <= 8'd0;
      gen_needed_row <= '0;
      gen_late <= 1'b0;
      gen_temporal <= 1'b0;
      gen_last_pass <= 1'b0;
      gen_top_rows <= 2'd0;
      gen_bottom_rows <= 2'd0;
      gen_row_macro <= '0;
      gen_macros_needed <= 6'd0;
    end else begin
      if (gen_prepare) begin
        gen_prepared <= 1'b1;
        gen_last_word <= gen_frame.settings.width[8:1] - 8'd1;
        gen_late <= setup_below >= 10'd3;
        gen_temporal <= gen_frame.settings.temporal;
        gen_last_pass <= setup_below == 10'd0;
        gen_top_rows <= gen_y >= 10'd3 ? 2'd3 : gen_y[1:0];
        gen_bottom_rows <= setup_below >= 10'd3 ? 2'd3 : setup_below[1:0];
        if (gen_y == 10'd0) begin
          gen_pass <= gen_frame.base_row;
          gen_macro <= gen_frame.base_macro;
        end
      end
      if (gen_prepared) begin
        gen_prepared <= 1'b0;
        gen_active <= 1'b1;
        gen_needed_row <= gen_pass + (gen_bottom_rows[1] ? ROW_COUNT_BITS'(2) : ROW_COUNT_BITS'(gen_bottom_rows[0]));
        gen_row_macro <= setup_row_macro;
        gen_macros_needed <= setup_row_macro[0] | setup_row_macro[1] | setup_row_macro[2] | setup_row_macro[3]
                             | setup_row_macro[4] | setup_row_macro[5] | setup_row_macro[6];
      end
      if (operate) begin
        gen_turn <= gen_turn + 2'd1;
      end
      if (word_end) begin
        if (gen_late) begin
          gen_late_column <= gen_late_column + 5'd2;
        end
        if (gen_word == gen_last_word) begin
          gen_active <= 1'b0;
          gen_word <= 8'd0;
          gen_pass <= gen_pass + 1'b1;
          gen_macro <= gen_macro == 3'd5 ? 3'd0 : gen_macro + 3'd1;
          if (gen_last_pass) begin
            gen_y <= 10'd0;
            gen_tag <= gen_tag + 3'd1;
          end else begin
            gen_y <= gen_y + 10'd1;
          end
        end else begin
          gen_word <= gen_word + 8'd1;
        end
      end
    end
  end

  // read data returns three cycles after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
    end else begin
      stage_1 <= operation;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
    end
  end

  always_comb begin
    fill[0] = '{valid: stage_3.valid, row_from_a: stage_3.from_a, row_from_b: stage_3.from_b,
                word_done: stage_3.last, late: stage_3.late, late_slot: stage_3.late_slot};
    fill[1] = fill[0];
    fill[1].valid = stage_3.valid && stage_3.temporal;
  end

  // early stream
  // Row and column come as the rows below and the columns left of the pixel. The first row and the first column
  // of a frame need no size, so the counts are loaded when the stream leaves them and the frame is known.
  assign early_entry = table_entry[early_tag[1:0]];
  assign early_drain = !early_top && early_below < 10'd3;
  assign early_last_row = !early_top && early_below == 10'd0;
  assign early_row_end = !early_start && early_left == 10'd0;
  assign early_frame_end = early_row_end && early_last_row;

  // a pixel is started only with an output credit and a free partial sum, and the last
  // cycle of a pixel without late cycles waits for every pixel before it
  assign early_can = early_ready
                     && (!early_first || (credits != 6'd0 && ahead < 4'd8))
                     && (!(early_drain && early_final) || ahead == 4'd0);
  assign issue_early = early_can && !issue_late;
  assign early_done = issue_early && early_final;

  // the cycle after this one ends the early cycles of the pixel
  assign early_final_next = early_cycle == (early_drain ? 3'd3 : 3'd2);

  // early window advance, together with the last early cycle where the lookahead allows
  assign advance_wanted = !early_ready || early_done;

  always_comb begin
    if (!early_done) begin
      target_kind = advance_kind(early_start, early_left);
      target_temporal = early_entry.settings.temporal;
    end else if (early_row_end) begin
      target_kind = ADVANCE_ROW;
      target_temporal = early_frame_end ? table_entry[2'(early_tag[1:0] + 2'd1)].settings.temporal
                                        : early_entry.settings.temporal;
    end else begin
      target_kind = advance_after(early_start, early_left);
      target_temporal = early_entry.settings.temporal;
    end
  end

  always_comb begin
    case (target_kind)
      ADVANCE_ROW: target_pops = 3'd4;
      ADVANCE_SHIFT: target_pops = 3'd1;
      default: target_pops = 3'd0;
    endcase
  end

  assign advance = advance_wanted && lookahead_avail >= target_pops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_tag <= 3'd0;
      early_top <= 1'b1;
      early_below <= 10'd0;
      early_start <= 1'b1;
      early_left <= 10'd0;
      early_cycle <= 3'd1;
      early_first <= 1'b1;
      early_final <= 1'b0;
      early_ready <= 1'b0;
      early_slot <= 3'd0;
    end else begin
      if (early_done) begin
        early_first <= 1'b1;
        early_final <= 1'b0;
        early_slot <= early_slot + 3'd1;
        early_ready <= advance;
        if (early_row_end) begin
          early_start <= 1'b1;
          early_top <= early_last_row;
          early_cycle <= early_last_row ? 3'd1 : 3'd0;
          early_below <= early_top ? early_size.height - 10'd2 : early_below - 10'd1;
          if (early_last_row) begin
            early_tag <= early_tag + 3'd1;
          end
        end else begin
          early_start <= 1'b0;
          early_cycle <= early_top ? 3'd1 : 3'd0;
          early_left <= early_start ? early_size.width - 10'd2 : early_left - 10'd1;
        end
      end else begin
        if (issue_early) begin
          early_cycle <= early_cycle + 3'd1;
          early_first <= 1'b0;
          early_final <= early_final_next;
        end
        if (advance) begin
          early_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead_avail <= 3'd0;
      lookahead_reserved <= 3'd0;
    end else begin
      lookahead_avail <= lookahead_avail + (stage_3.valid && stage_3.last ? 3'd2 : 3'd0)
                         - (advance ? target_pops : 3'd0);
      lookahead_reserved <= lookahead_reserved + (operate && gen_turn == 2'd0 ? 3'd2 : 3'd0)
                            - (advance ? target_pops : 3'd0);
    end
  end

  // Sizes are read through a register. They are needed only when a stream leaves the first row or column of a
  // frame, at least two cycles after it entered the frame.
  always_ff @(posedge clk) begin
    early_size <= early_entry.settings;
    late_size <= late_entry.settings;
  end

  // late stream, positions kept as for the early stream
  assign late_entry = table_entry[retire_count[1:0]];
  assign late_has = late_top || late_below >= 10'd3;
  assign late_last_row = !late_top && late_below == 10'd0;
  assign late_row_end = !late_start && late_left == 10'd0;
  assign late_frame_end = late_row_end && late_last_row;
  assign late_final = !late_top || late_step;
  // Incoming readiness is registered, for the current pixel and for the one after it, so the issue decision
  // starts from flip-flops. A beat is seen one cycle after it is accepted.
  assign late_beat_step = late_phase == 2'd0 && (late_start || late_left >= 10'd4);
  assign late_following_beat = late_row_end ? 7'd0 : late_need_beat + 7'(late_beat_step);

  for (genvar p = 0; p < 2; p++) begin : g_incoming
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrived_current[p] <= 1'b0;
        arrived_following[p] <= 1'b0;
      end else begin
        arrived_current[p] <= reached(next_row[p], next_beat[p], late_need_row, late_need_beat);
        if (late_row_end) begin
          arrived_following[p] <= reached(next_row[p], next_beat[p], late_need_row_after, 7'd0);
        end else if (late_beat_step) begin
          arrived_following[p] <= reached(next_row[p], next_beat[p], late_need_row, late_need_beat + 7'd1);
        end else begin
          arrived_following[p] <= reached(next_row[p], next_beat[p], late_need_row, late_need_beat);
        end
      end
    end

    assign arrived[p] = late_moved ? arrived_following[p] : arrived_current[p];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_moved <= 1'b0;
    end else begin
      late_moved <= late_done;
    end
  end

  assign incoming_ready = arrived[0] && (!late_entry.settings.temporal || arrived[1]);
  assign issue_late = late_has && ahead != 4'd0 && incoming_ready;
  assign late_done = issue_late ? late_final : (!late_has && ahead != 4'd0);
  assign late_next_base = (late_row_end && late_has) ? late_base + late_size.width[4:0] : late_base;
  assign late_next_left = late_start ? late_size.width - 10'd2 : late_left - 10'd1;
  assign late_kind = late_row_end ? ADVANCE_ROW : advance_after(late_start, late_left);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_count <= 3'd0;
      late_top <= 1'b1;
      late_below <= 10'd0;
      late_start <= 1'b1;
      late_left <= 10'd0;
      late_phase <= 2'd0;
      late_near <= 3'd0;
      late_step <= 1'b0;
      late_need_row <= ROW_COUNT_BITS'(3);
      late_need_row_after <= ROW_COUNT_BITS'(4);
      late_need_beat <= 7'd0;
      late_base <= '0;
      late_release <= '0;
      late_slot <= 3'd0;
      for (int j = 0; j < 7; j++) begin
        late_index[j] <= 4'(j > 3 ? j - 3 : 3 - j);
      end
    end else if (late_done) begin
      late_step <= 1'b0;
      late_slot <= late_slot + 3'd1;
      late_base <= late_next_base;
      if (late_row_end) begin
        late_start <= 1'b1;
        late_top <= late_last_row;
        late_below <= late_top ? late_size.height - 10'd2 : late_below - 10'd1;
        late_phase <= 2'd0;
        late_near <= 3'd0;
        late_need_row <= late_need_row_after;
        late_need_row_after <= late_need_row_after + 1'b1;
        late_need_beat <= late_following_beat;
        late_release <= late_next_base;
        if (late_last_row) begin
          retire_count <= retire_count + 3'd1;
        end
      end else begin
        late_start <= 1'b0;
        late_left <= late_next_left;
        late_phase <= late_phase + 2'd1;
        late_near <= late_near == 3'd4 ? 3'd4 : late_near + 3'd1;
        late_need_beat <= late_following_beat;
        if (late_has && late_near >= 3'd3) begin
          late_release <= late_release + 5'd1;
        end
      end
      for (int j = 0; j < 6; j++) begin
        late_index[j] <= late_kind == ADVANCE_ROW ? 4'(late_next_base[3:0] + 4'(j > 3 ? j - 3 : 3 - j))
                                                  : late_index[j+1];
      end
      case (late_kind)
        ADVANCE_ROW: late_index[6] <= late_next_base[3:0] + 4'd3;
        ADVANCE_SHIFT: late_index[6] <= late_index[6] + 4'd1;
        ADVANCE_MIRROR_5: late_index[6] <= late_index[5];
        ADVANCE_MIRROR_3: late_index[6] <= late_index[3];
        default: late_index[6] <= late_index[1];
      endcase
    end else if (issue_late) begin
      late_step <= 1'b1;
    end
  end

  // pixels between the late and the early stream, and output credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= 4'd0;
      credits <= 6'(OUT_DEPTH);
    end else begin
      ahead <= ahead + 4'(early_done) - 4'(late_done);
      credits <= credits - 6'(issue_early && early_first) + (beat_taken ? 6'd4 : 6'd0);
    end
  end

  // input beats, written behind the last read of the row they replace
  // The grant is registered. It holds for the same head beat in the next cycle, because the column generator and
  // the late stream only move on.
  for (genvar p = 0; p < 2; p++) begin : g_accept
    logic signed [ROW_COUNT_BITS-1:0] behind;
    logic signed [ROW_COUNT_BITS-1:0] start_behind;
    logic write_allowed;
    logic room;

    // a start beat is checked from its frame entry, and every other beat from the port's counters
    assign behind = gen_pass - (next_row[p] - ROW_COUNT_BITS'(3));
    assign start_behind = gen_pass - (start_row[p] - ROW_COUNT_BITS'(3));
    assign write_allowed = beat_start[p] ? (start_behind > 0 || (start_behind == 0 && gen_word > 8'd1))
                                         : (behind > 0 || (behind == 0 && gen_word > {next_beat[p], 1'b1}));
    assign room = !beat_position[p].incoming || 5'(beat_position[p].column + 5'd4 - late_release) <= 5'd16;
    assign beat_accept[p] = grant[p] && beat_valid[p] && write_ready[p];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant[p] <= 1'b0;
        write_row[p] <= '0;
        write_beat[p] <= 7'd0;
      end else begin
        grant[p] <= beat_valid[p] && !beat_accept[p] && write_allowed && room;
        if (beat_accept[p]) begin
          write_row[p] <= beat_position[p].row;
          write_beat[p] <= beat_position[p].beat;
        end
      end
    end
  end

  // issue command, then lane issue one cycle later
  assign issue_any = issue_late || issue_early;

  always_comb begin
    issue.late = issue_late;
    issue.cycle = early_cycle;
    issue.late_column = late_index;
    if (issue_late) begin
      issue.scale = late_entry.settings.scale;
      // rows with late cycles end no frame, so the end flag comes from the early stream alone
      issue.tag = '{slot: late_slot, first: 1'b0, last: late_final, temporal: late_entry.settings.temporal,
                    frame_start: late_top && late_start, row_end: 1'b0};
    end else begin
      issue.scale = early_entry.settings.scale;
      issue.tag = '{slot: early_slot, first: early_first, last: early_drain && early_final,
                    temporal: early_entry.settings.temporal, frame_start: early_top && early_start,
                    row_end: early_frame_end};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_temporal <= 1'b0;
      first_advance <= ADVANCE_NONE;
      first_advance_temporal <= ADVANCE_NONE;
      second_valid <= 1'b0;
      second_temporal <= 1'b0;
    end else begin
      first_valid <= issue_any;
      first_temporal <= issue_any && issue.tag.temporal;
      first_advance <= advance ? target_kind : ADVANCE_NONE;
      first_advance_temporal <= (advance && target_temporal) ? target_kind : ADVANCE_NONE;
      second_valid <= first_valid;
      second_temporal <= first_temporal;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      first_issue[0] <= issue;
    end
    // the previous frame's copy holds through spatial-only frames, so that its window's selects stay quiet
    if (issue_any && issue.tag.temporal) begin
      first_issue[1] <= issue;
    end
    if (first_valid) begin
      second_scale <= first_issue[0].scale;
      second_tag <= first_issue[0].tag;
    end
  end

  always_comb begin
    command[0] = '{valid: first_valid, late: first_issue[0].late, cycle: first_issue[0].cycle,
                   late_column: first_issue[0].late_column, advance: first_advance};
    command[1] = '{valid: first_temporal, late: first_issue[1].late, cycle: first_issue[1].cycle,
                   late_column: first_issue[1].late_column, advance: first_advance_temporal};
  end

  assign issue_valid = {second_temporal, second_valid};
  assign issue_scale = second_scale;
  assign issue_tag = second_tag;

endmodule
