// Tracker parameters and types

package ftrk_pkg;

  // Sizing
  parameter int LANES = 6;
  parameter int TRACKS = 256;
  parameter int QUEUE_DEPTH = 64;
  parameter int QUEUE_END_RESERVE = 2;
  parameter int RECORD_FIFO_DEPTH = 16;

  // Frame geometry
  parameter int WIDTH_MAX = 640;
  parameter int HEIGHT_MAX = 480;
  parameter int TILE_SHIFT = 5;
  parameter int TILES_X = 20;
  parameter int TILES_Y = 15;
  parameter int MASK_BITS = 300;
  parameter int HEADER_BEATS = 38;
  parameter int PATCH_RADIUS = 5;
  parameter int DESC_BITS = 256;

  // Field widths
  parameter int XW = 10;
  parameter int YW = 9;
  parameter int SCORE_W = 12;
  parameter int DIST_W = 9;
  parameter int VEL_W = 8;
  parameter int AGE_W = 8;
  parameter int MISS_W = 4;
  parameter int TAG_W = 2;
  parameter int TRACK_W = 8;

  // Record types
  parameter logic [1:0] REC_MATCH = 2'd0;
  parameter logic [1:0] REC_NEW = 2'd1;
  parameter logic [1:0] REC_EVICT = 2'd2;
  parameter logic [1:0] REC_FRAME = 2'd3;

  // Configuration register addresses
  parameter logic [7:0] CFG_WIDTH = 8'h00;
  parameter logic [7:0] CFG_HEIGHT = 8'h01;
  parameter logic [7:0] CFG_FAST_THRESHOLD = 8'h02;
  parameter logic [7:0] CFG_MATCH_DISTANCE = 8'h03;
  parameter logic [7:0] CFG_MATCH_MARGIN = 8'h04;
  parameter logic [7:0] CFG_WINDOW_RADIUS = 8'h05;
  parameter logic [7:0] CFG_MISS_LIMIT = 8'h06;

  // Configuration reset values
  parameter logic [9:0] RESET_WIDTH = 10'd640;
  parameter logic [8:0] RESET_HEIGHT = 9'd480;
  parameter logic [7:0] RESET_FAST_THRESHOLD = 8'd20;
  parameter logic [8:0] RESET_MATCH_DISTANCE = 9'd64;
  parameter logic [7:0] RESET_MATCH_MARGIN = 8'd8;
  parameter logic [5:0] RESET_WINDOW_RADIUS = 6'd16;
  parameter logic [3:0] RESET_MISS_LIMIT = 4'd3;

  // Front-end settings, taken at an accepted header
  typedef struct packed {
    logic [9:0] width;
    logic [8:0] height;
    logic [7:0] fast_threshold;
  } front_cfg_t;

  // Back-end settings, saved by frame tag
  typedef struct packed {
    logic [8:0] match_distance;
    logic [7:0] match_margin;
    logic [5:0] window_radius;
    logic [3:0] miss_limit;
  } back_cfg_t;

  // Written-field mask of a configuration packet
  typedef struct packed {
    logic width;
    logic height;
    logic fast_threshold;
    logic match_distance;
    logic match_margin;
    logic window_radius;
    logic miss_limit;
  } cfg_written_t;

  typedef struct packed {
    logic [9:0] width;
    logic [8:0] height;
    logic [7:0] fast_threshold;
    logic [8:0] match_distance;
    logic [7:0] match_margin;
    logic [5:0] window_radius;
    logic [3:0] miss_limit;
  } cfg_all_t;

  // Queue entry: a candidate or a frame end
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [XW-1:0] x;
    logic [YW-1:0] y;
    logic [SCORE_W-1:0] score;
  } candidate_info_t;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic mask_complete;
    logic [13:0] corners;
    logic [9:0] drops;
    logic [3:0] refused;
  } frame_end_info_t;

  // Track state word in TS
  typedef struct packed {
    logic valid;
    logic seen;
    logic [MISS_W-1:0] misses;
    logic [AGE_W-1:0] age;
    logic [VEL_W-1:0] vy;
    logic [VEL_W-1:0] vx;
    logic [YW-1:0] y;
    logic [XW-1:0] x;
    logic [14:0] spare;
  } track_state_t;

  // Lane result after a sweep, with the stored state of the best track
  typedef struct packed {
    logic [DIST_W-1:0] best;
    logic [DIST_W-1:0] second;
    logic [TRACK_W-1:0] track;
    logic [XW-1:0] x;
    logic [YW-1:0] y;
    logic [SCORE_W-1:0] score;
    logic [XW-1:0] track_x;
    logic [YW-1:0] track_y;
    logic [AGE_W-1:0] track_age;
  } lane_result_t;

endpackage
