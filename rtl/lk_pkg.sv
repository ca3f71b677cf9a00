// ---------------------------------------------------------------------------
// lk_pkg.sv : tracker sizes, band layout and formats
// ---------------------------------------------------------------------------
package lk_pkg;

  // Sizing
  localparam int PIXELS_PER_CYCLE = 1;
  localparam int LANES            = 4;
  localparam int SLOTS            = 4;
  localparam int LEVELS           = 3;

  // Image
  localparam int IMG_W0 = 640;
  localparam int IMG_H0 = 360;

  // Band allocation
  localparam int BAND_ROWS_L0 = 36;
  localparam int BAND_ROWS_L1 = 20;
  localparam int BAND_ROWS_L2 = 12;
  localparam int WORDS_L0     = 80;
  localparam int WORDS_L1     = 40;
  localparam int WORDS_L2     = 20;
  localparam int BAND_BASE_L0 = 0;
  localparam int BAND_BASE_L1 = 360;
  localparam int BAND_BASE_L2 = 460;

  // Scan
  localparam int SCAN_CHAINS_LANE = 4;
  localparam int SCAN_CHAINS_TOP  = 4;
  localparam int SCAN_CHAINS      = SCAN_CHAINS_TOP + LANES * SCAN_CHAINS_LANE;

  // Result status
  localparam logic [1:0] STATUS_TRACKED  = 2'd0;
  localparam logic [1:0] STATUS_LOST_DET = 2'd1;
  localparam logic [1:0] STATUS_LOST_LIM = 2'd2;
  localparam logic [1:0] STATUS_REJECTED = 2'd3;

  // Register defaults
  localparam logic [3:0]  DEFAULT_ITER_LIMIT = 4'd8;
  localparam logic [7:0]  DEFAULT_STOP_THR   = 8'd2;
  localparam logic [31:0] DEFAULT_MIN_DET    = 32'd64;
  localparam logic [15:0] DEFAULT_LIM_H      = 16'd2048;
  localparam logic [9:0]  DEFAULT_LIM_V      = 10'd256;
  localparam logic [6:0]  DEFAULT_LIM_V2     = 7'd64;

endpackage
