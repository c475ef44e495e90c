// Sizes and fixed latencies shared by the correlator units.
package correlator_pkg;

  // ACCUMULATOR
  localparam int ACC_WIDTH = 28;
  localparam int PRODUCT_LIMIT = 18;
  localparam int WIDTH_BOUND = ((1 << (ACC_WIDTH - 1)) - 1) / PRODUCT_LIMIT;

  // BLOCKS AND DELAYS
  localparam int MIN_BLOCK_LENGTH = 256;
  localparam int MAX_BLOCK_LENGTH = (WIDTH_BOUND < 32768) ? WIDTH_BOUND : 32768;
  localparam int MAX_DELAY = 500;

  // GRID
  localparam int ROWS = 8;
  localparam int COLUMNS = 17;
  localparam int FOLD_COLUMNS = 8;
  localparam int STATIONS = 8;
  localparam int BEATS = ROWS * COLUMNS;

  // LATENCIES IN CORE CYCLES
  localparam int ALIGN_LATENCY = 8;
  localparam int FRAME_LATENCY = 2;
  localparam int FEED_LATENCY = 2;
  localparam int CELL_LATENCY = 2;
  localparam int DRAIN_DELAY = 21;

endpackage
