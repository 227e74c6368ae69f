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
  output logic [1:0] beat_accept,
  input  logic [1:0][ROW_COUNT_BITS-1:0] next_row,
  input  logic [1:0][6:0] next_beat,
  input  logic [1:0] write_ready,
  input  logic [1:0] write_pending,
  output logic read_valid,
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
    logic temporal;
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

  function automatic advance_t advance_kind(input logic [9:0] column, input logic [9:0] width);
    logic [10:0] edge_column;
    edge_column = 11'(column) + 11'd3;
    if (column == 10'd0) begin
      return ADVANCE_ROW;
    end else if (edge_column < 11'(width)) begin
      return ADVANCE_SHIFT;
    end else if (edge_column == 11'(width)) begin
      return ADVANCE_MIRROR_5;
    end else if (edge_column == 11'(width) + 11'd1) begin
      return ADVANCE_MIRROR_3;
    end else begin
      return ADVANCE_MIRROR_1;
    end
  endfunction

  // frame table
  frame_entry_t table_entry [4];
  logic [2:0] open_count;
  logic [2:0] retire_count;

  // column generator
  logic [2:0] gen_tag;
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
  logic [6:0][5:0] gen_row_macro;
  logic [5:0] gen_macros_needed;
  frame_entry_t gen_entry;
  logic gen_setup;
  logic [9:0] setup_below;
  logic setup_late;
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
  logic [9:0] early_y;
  logic [9:0] early_column;
  logic [2:0] early_cycle;
  logic early_ready;
  logic [2:0] early_slot;
  frame_entry_t early_entry;
  frame_entry_t early_next_entry;
  logic [9:0] early_below;
  logic early_drain;
  logic early_first;
  logic early_final;
  logic early_row_end;
  logic early_frame_end;
  logic [9:0] early_next_column;
  logic [9:0] early_next_y;
  logic early_can;
  logic issue_early;
  logic early_done;
  logic advance_wanted;
  logic [9:0] target_column;
  frame_entry_t target_entry;
  advance_t target_kind;
  logic [2:0] target_pops;
  logic advance;

  // late stream
  logic [9:0] late_y;
  logic [9:0] late_column;
  logic late_step;
  logic [ROW_COUNT_BITS-1:0] late_pass;
  logic [COLUMN_COUNT_BITS-1:0] late_base;
  logic [6:0][3:0] late_index;
  logic [2:0] late_slot;
  frame_entry_t late_entry;
  logic [9:0] late_below;
  logic late_has;
  logic late_final;
  logic late_row_end;
  logic late_frame_end;
  logic [9:0] late_edge;
  logic [6:0] late_need_beat;
  logic [ROW_COUNT_BITS-1:0] late_need_row;
  logic incoming_ready;
  logic issue_late;
  logic late_done;
  logic [COLUMN_COUNT_BITS-1:0] late_release;
  logic [COLUMN_COUNT_BITS-1:0] late_next_base;
  logic [9:0] late_next_column;
  advance_t late_kind;

  logic [3:0] ahead;
  logic [5:0] credits;
  issue_t issue;
  logic issue_any;
  logic first_valid;
  logic first_temporal;
  advance_t first_advance;
  advance_t first_advance_temporal;
  issue_t first_issue;
  logic second_valid;
  logic second_temporal;
  issue_t second_issue;

  // frame table, filled when the current port accepts a start of frame
  assign frame_room = 3'(open_count - retire_count) < 3'd4;

  function automatic logic frame_exists(input logic [2:0] tag, input logic [2:0] opened, input logic [2:0] retired);
    return 3'(tag - retired) < 3'(opened - retired);
  endfunction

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

  // column generator pass setup
  assign gen_entry = table_entry[gen_tag[1:0]];
  assign gen_setup = !gen_active && frame_exists(gen_tag, open_count, retire_count);
  assign setup_below = gen_entry.settings.height - 10'd1 - gen_y;
  assign setup_late = setup_below >= 10'd3;

  always_comb begin
    logic signed [3:0] offset;
    logic signed [3:0] delta;
    logic signed [4:0] macro_sum;
    logic [2:0] macro_index;
    logic [2:0] start_macro;
    start_macro = gen_y == 10'd0 ? gen_entry.base_macro : gen_macro;
    for (int i = 0; i < 7; i++) begin
      offset = 4'(i - 3);
      if (offset < 0 && gen_y < 10'(-offset)) begin
        delta = 4'(-2 * int'(gen_y[1:0])) - offset;
      end else if (offset > 0 && setup_below < 10'(offset)) begin
        delta = 4'(2 * int'(setup_below[1:0])) - offset;
      end else begin
        delta = offset;
      end
      macro_sum = 5'(start_macro) + 5'(delta);
      if (macro_sum < 0) begin
        macro_index = 3'(macro_sum + 5'sd6);
      end else if (macro_sum > 5'sd5) begin
        macro_index = 3'(macro_sum - 5'sd6);
      end else begin
        macro_index = 3'(macro_sum);
      end
      setup_row_macro[i] = (setup_late && delta == 4'sd3) ? 6'd0 : 6'(1) << macro_index;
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

  assign read_valid = operate;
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
      operation.from_a[i] = gen_row_macro[i][gen_turn];
      operation.from_b[i] = gen_turn[1] ? 1'b0 : gen_row_macro[i][4 + int'(gen_turn[0])];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_tag <= 3'd0;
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
      gen_row_macro <= '0;
      gen_macros_needed <= 6'd0;
    end else begin
      if (gen_setup) begin
        gen_active <= 1'b1;
        gen_last_word <= gen_entry.settings.width[8:1] - 8'd1;
        gen_needed_row <= (gen_y == 10'd0 ? gen_entry.base_row : gen_pass)
                          + (setup_below >= 10'd2 ? ROW_COUNT_BITS'(2) : ROW_COUNT_BITS'(setup_below[0]));
        gen_late <= setup_late;
        gen_temporal <= gen_entry.settings.temporal;
        gen_last_pass <= setup_below == 10'd0;
        gen_row_macro <= setup_row_macro;
        gen_macros_needed <= setup_row_macro[0] | setup_row_macro[1] | setup_row_macro[2] | setup_row_macro[3]
                             | setup_row_macro[4] | setup_row_macro[5] | setup_row_macro[6];
        if (gen_y == 10'd0) begin
          gen_pass <= gen_entry.base_row;
          gen_macro <= gen_entry.base_macro;
        end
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
  assign early_entry = table_entry[early_tag[1:0]];
  assign early_next_entry = early_frame_end ? table_entry[2'(early_tag[1:0] + 2'd1)] : early_entry;
  assign early_below = early_entry.settings.height - 10'd1 - early_y;
  assign early_drain = early_below < 10'd3;
  assign early_first = early_cycle == (early_y == 10'd0 ? 3'd1 : 3'd0);
  assign early_final = early_cycle == (early_drain ? 3'd4 : 3'd3);
  assign early_row_end = early_column == early_entry.settings.width - 10'd1;
  assign early_frame_end = early_row_end && early_below == 10'd0;
  assign early_next_column = early_row_end ? 10'd0 : early_column + 10'd1;
  assign early_next_y = early_row_end ? (early_frame_end ? 10'd0 : early_y + 10'd1) : early_y;

  // a pixel is started only with an output credit and a free partial sum, and the last
  // cycle of a pixel without late cycles waits for every pixel before it
  assign early_can = early_ready
                     && (!early_first || (credits != 6'd0 && ahead < 4'd8))
                     && (!(early_drain && early_final) || ahead == 4'd0);
  assign issue_early = early_can && !issue_late;
  assign early_done = issue_early && early_final;

  // early window advance, together with the last early cycle where the lookahead allows
  assign advance_wanted = !early_ready || early_done;
  assign target_column = early_done ? early_next_column : early_column;
  assign target_entry = early_done ? early_next_entry : early_entry;
  assign target_kind = advance_kind(target_column, target_entry.settings.width);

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
      early_y <= 10'd0;
      early_column <= 10'd0;
      early_cycle <= 3'd1;
      early_ready <= 1'b0;
      early_slot <= 3'd0;
    end else begin
      if (early_done) begin
        early_column <= early_next_column;
        early_y <= early_next_y;
        early_cycle <= early_next_y == 10'd0 ? 3'd1 : 3'd0;
        early_slot <= early_slot + 3'd1;
        early_ready <= advance;
        if (early_frame_end) begin
          early_tag <= early_tag + 3'd1;
        end
      end else begin
        if (issue_early) begin
          early_cycle <= early_cycle + 3'd1;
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

  // late stream
  assign late_entry = table_entry[retire_count[1:0]];
  assign late_below = late_entry.settings.height - 10'd1 - late_y;
  assign late_has = late_below >= 10'd3;
  assign late_final = late_y != 10'd0 || late_step;
  assign late_row_end = late_column == late_entry.settings.width - 10'd1;
  assign late_frame_end = late_row_end && late_below == 10'd0;
  assign late_edge = late_column + 10'd3 > late_entry.settings.width - 10'd1 ? late_entry.settings.width - 10'd1
                                                                            : late_column + 10'd3;
  assign late_need_beat = late_edge[8:2];
  assign late_need_row = late_pass + ROW_COUNT_BITS'(3);
  assign incoming_ready = reached(next_row[0], next_beat[0], late_need_row, late_need_beat)
                          && (!late_entry.settings.temporal || reached(next_row[1], next_beat[1], late_need_row, late_need_beat));
  assign issue_late = late_has && ahead != 4'd0 && incoming_ready;
  assign late_done = issue_late ? late_final : (!late_has && ahead != 4'd0);
  assign late_release = late_base + ((late_has && late_column > 10'd3) ? 5'(late_column - 10'd3) : 5'd0);
  assign late_next_base = (late_row_end && late_has) ? late_base + late_entry.settings.width[4:0] : late_base;
  assign late_next_column = late_row_end ? 10'd0 : late_column + 10'd1;
  assign late_kind = advance_kind(late_next_column, late_entry.settings.width);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_count <= 3'd0;
      late_y <= 10'd0;
      late_column <= 10'd0;
      late_step <= 1'b0;
      late_pass <= '0;
      late_base <= '0;
      late_slot <= 3'd0;
      for (int j = 0; j < 7; j++) begin
        late_index[j] <= 4'(j > 3 ? j - 3 : 3 - j);
      end
    end else if (late_done) begin
      late_step <= 1'b0;
      late_slot <= late_slot + 3'd1;
      late_base <= late_next_base;
      late_column <= late_next_column;
      if (late_row_end) begin
        late_pass <= late_pass + 1'b1;
        late_y <= late_frame_end ? 10'd0 : late_y + 10'd1;
        if (late_frame_end) begin
          retire_count <= retire_count + 3'd1;
        end
      end
      for (int j = 0; j < 6; j++) begin
        late_index[j] <= late_kind == ADVANCE_ROW ? 4'(late_next_base[3:0] + 4'(j > 3 ? j - 3 : 3 - j))
                                                  : late_index[j+1];
      end
      case (late_kind)
        ADVANCE_ROW: late_index[6] <= late_next_base[3:0] + 4'd3;
        ADVANCE_SHIFT: late_index[6] <= late_base[3:0] + late_next_column[3:0] + 4'd3;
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
  for (genvar p = 0; p < 2; p++) begin : g_accept
    logic signed [ROW_COUNT_BITS-1:0] behind;
    logic write_allowed;
    logic room;

    assign behind = gen_pass - (beat_position[p].row - ROW_COUNT_BITS'(3));
    assign write_allowed = behind > 0 || (behind == 0 && gen_word > {beat_position[p].beat, 1'b1});
    assign room = !beat_position[p].incoming || 5'(beat_position[p].column + 5'd4 - late_release) <= 5'd16;
    assign beat_accept[p] = beat_valid[p] && write_ready[p] && write_allowed && room;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_row[p] <= '0;
        write_beat[p] <= 7'd0;
      end else if (beat_accept[p]) begin
        write_row[p] <= beat_position[p].row;
        write_beat[p] <= beat_position[p].beat;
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
      issue.temporal = late_entry.settings.temporal;
      issue.scale = late_entry.settings.scale;
      issue.tag = '{slot: late_slot, first: 1'b0, last: late_final, temporal: late_entry.settings.temporal,
                    frame_start: late_y == 10'd0 && late_column == 10'd0, row_end: late_row_end};
    end else begin
      issue.temporal = early_entry.settings.temporal;
      issue.scale = early_entry.settings.scale;
      issue.tag = '{slot: early_slot, first: early_first, last: early_drain && early_final,
                    temporal: early_entry.settings.temporal,
                    frame_start: early_y == 10'd0 && early_column == 10'd0, row_end: early_row_end};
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
      first_temporal <= issue_any && issue.temporal;
      first_advance <= advance ? target_kind : ADVANCE_NONE;
      first_advance_temporal <= (advance && target_entry.settings.temporal) ? target_kind : ADVANCE_NONE;
      second_valid <= first_valid;
      second_temporal <= first_temporal;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      first_issue <= issue;
    end
    if (first_valid) begin
      second_issue <= first_issue;
    end
  end

  always_comb begin
    command[0] = '{valid: first_valid, late: first_issue.late, cycle: first_issue.cycle,
                   late_column: first_issue.late_column, advance: first_advance};
    command[1] = '{valid: first_temporal, late: first_issue.late, cycle: first_issue.cycle,
                   late_column: first_issue.late_column, advance: first_advance_temporal};
  end

  assign issue_valid = {second_temporal, second_valid};
  assign issue_scale = second_issue.scale;
  assign issue_tag = second_issue.tag;

endmodule
