package utena_pkg;

  // Image
  localparam int IMAGE_WIDTH = 320;
  localparam int IMAGE_HEIGHT = 240;
  localparam int WORD_PIXELS = 32;
  localparam int WORDS_PER_ROW = 10;
  localparam int BANKS = 5;
  localparam int SURFACE_ADDRESSES = 240;

  // Window
  localparam int WINDOW_ROWS = 5;
  localparam int LEFT_COLUMNS = 5;
  localparam int RIGHT_COLUMNS = 20;
  localparam int DISPARITIES = 16;

  // Time
  localparam int TICK_SHIFT_MIN = 7;
  localparam int TICK_SHIFT_MAX = 12;
  localparam int TICK_SHIFT_RESET = 10;
  localparam int NEWER_BAND = 16;
  localparam int DECAY_ZERO_AGE = 96;
  localparam int STALE_AGE = 112;
  localparam int PASS_LAG_LIMIT = 128;

  // Output
  localparam int OUTPUT_FIFO_DEPTH = 8;
  localparam int COST_WIDTH = 13;

endpackage
