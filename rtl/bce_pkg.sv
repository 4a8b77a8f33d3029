// Engine constants
package bce_pkg;

  // Correlator array
  localparam int TEMPLATES_PER_TILE = 3;
  localparam int TILES = 4;
  localparam int TEMPLATES = TILES * TEMPLATES_PER_TILE;

  // Stream and ring
  localparam int CARRIERS = 16;
  localparam int RING_BEATS = 128;
  localparam int READY_BEATS = 65;
  localparam int SEGMENT_CYCLES = 319;
  localparam int FILL_CYCLES = 63;

  // Window bus
  localparam int TAPS = 32;
  localparam int TAP_BITS = 12;
  localparam int METRIC_BITS = 21;
  localparam int ENERGY_BITS = 16;

  // Hold and statistics
  localparam int GUARD_MIN = 64;
  localparam int FRAME_BITS = 17;

  // Scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 24;

endpackage
