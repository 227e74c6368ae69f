module nlm_window
  import nlm_pkg::*;
#(
  parameter bit REFERENCE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [47:0] bus_a,
  input  logic [47:0] bus_b,
  input  window_fill_t fill,
  input  logic incoming_valid,
  input  logic [1:0] incoming_slot,
  input  logic [3:0][PIXEL_BITS-1:0] incoming_pixels,
  input  window_command_t command,
  input  logic temporal,
  output patch_t [FRAME_LANES-1:0] cand_patch,
  output logic [FRAME_LANES-1:0][CODE_BITS-1:0] cand_code,
  output patch_t ref_patch,
  output patch_t ref_patch_temporal
);

  // the previous frame needs no reference patch, so its late store keeps rows 4 and 5 only
  localparam int FIRST_LATE_ROW = REFERENCE ? 2 : 4;
  localparam int SLOTS_AHEAD = LOOKAHEAD_COLUMNS / 2;

  typedef struct packed {
    logic [6:0][PIXEL_BITS-1:0] pixel;
    logic [5:1][CODE_BITS-1:0] code;
  } column_t;

  typedef struct packed {
    logic [5:FIRST_LATE_ROW][PIXEL_BITS-1:0] pixel;
    logic [CODE_BITS-1:0] code;
  } late_column_t;

  logic window_clk;
  logic window_enable;

  column_t [1:0] lookahead [SLOTS_AHEAD];
  late_column_t [1:0] late_store [LATE_COLUMNS/2];
  logic [3:0][PIXEL_BITS-1:0] incoming_store [LATE_COLUMNS/4];
  column_t early [7];

  logic [1:0] fill_slot;
  logic [2:0] read_column;
  logic [1:0] start_slot;
  logic [1:0] next_slot;
  column_t shift_column;
  column_t mirror_column;
  logic [2:0] read_step;

  logic [6:0][47:0] row_word;
  logic [6:0] row_write;

  late_column_t [6:0] late_column;
  logic [6:0][PIXEL_BITS-1:0] incoming_column;

  assign window_enable = fill.valid | incoming_valid | command.valid | (command.advance != ADVANCE_NONE);

  nlm_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_enable),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  // read data into the lookahead and the late store, in place
  for (genvar i = 0; i < 7; i++) begin : g_row_source
    assign row_word[i] = fill.row_from_a[i] ? bus_a : bus_b;
    assign row_write[i] = fill.valid & (fill.row_from_a[i] | fill.row_from_b[i]);
  end

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 7; i++) begin
      if (row_write[i]) begin
        for (int h = 0; h < 2; h++) begin
          lookahead[fill_slot][h].pixel[i] <= row_word[i][24*h +: PIXEL_BITS];
          if (i >= 1 && i <= 5) begin
            lookahead[fill_slot][h].code[i] <= row_word[i][24*h+PIXEL_BITS +: CODE_BITS];
          end
          if (fill.late && i >= FIRST_LATE_ROW && i <= 5) begin
            late_store[fill.late_slot][h].pixel[i] <= row_word[i][24*h +: PIXEL_BITS];
          end
          if (fill.late && i == 5) begin
            late_store[fill.late_slot][h].code <= row_word[i][24*h+PIXEL_BITS +: CODE_BITS];
          end
        end
      end
    end
  end

  always_ff @(posedge window_clk) begin
    if (incoming_valid) begin
      incoming_store[incoming_slot] <= incoming_pixels;
    end
  end

  // early window advance, one column, a mirrored column or a whole row start
  assign start_slot = read_column[2:1];
  assign next_slot = start_slot == 2'(SLOTS_AHEAD - 1) ? 2'd0 : start_slot + 2'd1;
  assign shift_column = lookahead[start_slot][read_column[0]];

  always_comb begin
    case (command.advance)
      ADVANCE_MIRROR_5: mirror_column = early[5];
      ADVANCE_MIRROR_3: mirror_column = early[3];
      ADVANCE_MIRROR_1: mirror_column = early[1];
      default: mirror_column = shift_column;
    endcase
  end

  always_comb begin
    case (command.advance)
      ADVANCE_SHIFT: read_step = 3'd1;
      ADVANCE_ROW: read_step = 3'd4;
      default: read_step = 3'd0;
    endcase
  end

  always_ff @(posedge window_clk) begin
    if (command.advance == ADVANCE_ROW) begin
      early[0] <= lookahead[next_slot][1];
      early[1] <= lookahead[next_slot][0];
      early[2] <= lookahead[start_slot][1];
      early[3] <= lookahead[start_slot][0];
      early[4] <= lookahead[start_slot][1];
      early[5] <= lookahead[next_slot][0];
      early[6] <= lookahead[next_slot][1];
    end else if (command.advance != ADVANCE_NONE) begin
      for (int c = 0; c < 6; c++) begin
        early[c] <= early[c+1];
      end
      early[6] <= mirror_column;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= 2'd0;
      read_column <= 3'd0;
    end else begin
      if (fill.valid && fill.word_done) begin
        fill_slot <= fill_slot == 2'(SLOTS_AHEAD - 1) ? 2'd0 : fill_slot + 2'd1;
      end
      // four bits, since a row start from column 5 reaches 9 before the wrap
      if (4'(read_column) + 4'(read_step) >= 4'(LOOKAHEAD_COLUMNS)) begin
        read_column <= 3'(4'(read_column) + 4'(read_step) - 4'(LOOKAHEAD_COLUMNS));
      end else begin
        read_column <= read_column + read_step;
      end
    end
  end

  // late columns by index
  for (genvar j = 0; j < 7; j++) begin : g_late_read
    assign late_column[j] = late_store[command.late_column[j][3:1]][command.late_column[j][0]];
    assign incoming_column[j] = incoming_store[command.late_column[j][3:2]][command.late_column[j][1:0]];
  end

  // operand registers, candidate rows k to k+2 early or rows 4 to 6 late
  always_ff @(posedge window_clk) begin
    if (command.valid) begin
      for (int d = 0; d < FRAME_LANES; d++) begin
        for (int r = 0; r < 3; r++) begin
          for (int c = 0; c < 3; c++) begin
            if (!command.late) begin
              cand_patch[d][3*r+c] <= early[d+c].pixel[int'(command.cycle)+r];
            end else if (r == 2) begin
              cand_patch[d][3*r+c] <= incoming_column[d+c];
            end else begin
              cand_patch[d][3*r+c] <= late_column[d+c].pixel[4+r];
            end
          end
        end
        cand_code[d] <= command.late ? late_column[d+1].code : early[d+1].code[int'(command.cycle)+1];
      end
    end
  end

  if (REFERENCE) begin : g_reference
    patch_t next_reference;

    always_comb begin
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 3; c++) begin
          next_reference[3*r+c] = command.late ? late_column[2+c].pixel[2+r] : early[2+c].pixel[2+r];
        end
      end
    end

    always_ff @(posedge window_clk) begin
      if (command.valid) begin
        ref_patch <= next_reference;
      end
    end

    // The previous-frame lanes take their own copy, which loads on temporal cycles only, so that their difference
    // stage stays quiet in spatial-only frames.
    always_ff @(posedge window_clk) begin
      if (command.valid && temporal) begin
        ref_patch_temporal <= next_reference;
      end
    end
  end else begin : g_no_reference
    assign ref_patch = '0;
    assign ref_patch_temporal = '0;
  end

endmodule
