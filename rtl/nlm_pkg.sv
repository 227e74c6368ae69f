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
  localparam int LANE_LATENCY = 10;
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

endpackage
