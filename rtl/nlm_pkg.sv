package nlm_pkg;

  // array and stream sizes
  localparam int NUM_LANES = 10;
  localparam int FRAME_LANES = 5;
  localparam int SLOTS = 8;
  localparam int OUT_DEPTH = 32;

  // arithmetic widths
  localparam int PIXEL_BITS = 10;
  localparam int CODE_BITS = 14;
  localparam int SCALE_BITS = 8;
  localparam int WEIGHT_BITS = 16;
  localparam int WPIXEL_BITS = 26;
  localparam int WSUM_BITS = 22;
  localparam int PSUM_BITS = 32;

  // pipeline depths, issue to lane result and sums to pixel
  localparam int LANE_LATENCY = 9;
  localparam int NORM_LATENCY = 6;

  typedef logic [8:0][PIXEL_BITS-1:0] patch_t;

  typedef struct packed {
    logic [9:0] width;
    logic [9:0] height;
    logic [SCALE_BITS-1:0] scale;
    logic temporal;
  } frame_config_t;

  localparam frame_config_t DEFAULT_CONFIG = '{width: 10'd512, height: 10'd512, scale: 8'd16, temporal: 1'b0};

  typedef struct packed {
    logic [2:0] slot;
    logic first;
    logic last;
    logic temporal;
    logic frame_start;
    logic row_end;
  } issue_tag_t;

  // frame positions and window control
  localparam int ROW_COUNT_BITS = 12;
  localparam int COLUMN_COUNT_BITS = 5;
  localparam int LOOKAHEAD_COLUMNS = 6;
  localparam int LATE_COLUMNS = 16;

  typedef struct packed {
    frame_config_t settings;
    logic [ROW_COUNT_BITS-1:0] base_row;
    logic [2:0] base_macro;
    logic [COLUMN_COUNT_BITS-1:0] base_column;
  } frame_entry_t;

  typedef struct packed {
    logic [ROW_COUNT_BITS-1:0] row;
    logic [2:0] macro;
    logic [6:0] beat;
    logic incoming;
    logic [COLUMN_COUNT_BITS-1:0] column;
  } beat_position_t;

  typedef enum logic [2:0] {
    ADVANCE_NONE,
    ADVANCE_SHIFT,
    ADVANCE_ROW,
    ADVANCE_MIRROR_5,
    ADVANCE_MIRROR_3,
    ADVANCE_MIRROR_1
  } advance_t;

  typedef struct packed {
    logic valid;
    logic [6:0] row_from_a;
    logic [6:0] row_from_b;
    logic word_done;
    logic late;
    logic [2:0] late_slot;
  } window_fill_t;

  typedef struct packed {
    logic valid;
    logic late;
    logic [2:0] cycle;
    logic [6:0][3:0] late_column;
    advance_t advance;
  } window_command_t;

endpackage
