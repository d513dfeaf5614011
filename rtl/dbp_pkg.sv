package dbp_pkg;

  // sizing: two positions per tile is planned, one is accepted
`ifdef DBP_ONE_POSITION
  localparam int POSITIONS_PER_TILE = 1;
`else
  localparam int POSITIONS_PER_TILE = 2;
`endif
  localparam int TILES = 8;
  localparam int POSITIONS = TILES * POSITIONS_PER_TILE;
  localparam int POLARIZATIONS = 2;

  // sample format
  localparam int SAMPLE_BITS = 8;
  localparam int COMPLEX_BITS = 2 * SAMPLE_BITS;
  localparam int POSITION_BITS = POLARIZATIONS * COMPLEX_BITS;
  localparam int VECTOR_BITS = POSITIONS * POSITION_BITS;
  localparam int TILE_SAMPLE_BITS = POSITIONS_PER_TILE * POSITION_BITS;

  // profile fields
  localparam int FILTER_TAPS = 4;
  localparam int FILTER_TAP_BITS = 6;
  localparam int SMOOTH_TAPS = 3;
  localparam int SMOOTH_TAP_BITS = 6;
  localparam int WEIGHT_BITS = 10;
  localparam int FILTER_FIELD_BITS = FILTER_TAPS * 2 * FILTER_TAP_BITS;
  localparam int SMOOTH_FIELD_BITS = SMOOTH_TAPS * SMOOTH_TAP_BITS;
  localparam int PROFILE_BITS = FILTER_FIELD_BITS + SMOOTH_FIELD_BITS + WEIGHT_BITS;
  localparam int PROFILE_COUNT = 128;
  localparam int PROFILE_INDEX_BITS = 7;

  // arithmetic widths and requantization shifts
  localparam int POWER_BITS = 17;
  localparam int SMOOTH_BITS = 25;
  localparam int PHASE_BITS = 35;
  localparam int FILTER_SHIFT = 5;
  localparam int PHASE_SHIFT = 28;

  // neighbor exchange
  localparam int EXCHANGE_SAMPLES = 3;
  localparam int EXCHANGE_POWERS = 2;
  localparam int EXCHANGE_SAMPLE_BITS = EXCHANGE_SAMPLES * POSITION_BITS;
  localparam int EXCHANGE_POWER_BITS = EXCHANGE_POWERS * POWER_BITS;
  localparam int SEAM_BITS = 3;

  // seam strap codes
  localparam logic [SEAM_BITS-1:0] SEAM_NONE = 3'd0;
  localparam logic [SEAM_BITS-1:0] SEAM_EDGE_TO_FIRST = 3'd1;
  localparam logic [SEAM_BITS-1:0] SEAM_EDGE_TO_LAST = 3'd2;
  localparam logic [SEAM_BITS-1:0] SEAM_BEYOND_TO_FIRST = 3'd3;
  localparam logic [SEAM_BITS-1:0] SEAM_BEYOND_TO_LAST = 3'd4;
  localparam logic [SEAM_BITS-1:0] SEAM_TWO_AWAY_TO_FIRST = 3'd5;
  localparam logic [SEAM_BITS-1:0] SEAM_TWO_AWAY_TO_LAST = 3'd6;

  // elastic buffer
  localparam int BUFFER_DEPTH = 128;
  localparam int BUFFER_ADDRESS_BITS = 7;
  localparam int BUFFER_LEVEL_BITS = 8;
  localparam int BUFFER_MACROS = POSITIONS_PER_TILE == 1 ? TILES / 2 : TILES;
  localparam int BUFFER_MACRO_BITS = VECTOR_BITS / BUFFER_MACROS;

  // tile pipeline
  // A value from h hops away lags the tile's own by h cycles, and one from across the seam toward the last
  // position belongs to the next vector. The tile therefore filters the vector SAMPLE_LAG (the most hops plus
  // one) behind its input register and smooths the power POWER_LAG behind its power register.
  localparam int SAMPLE_LAG = (EXCHANGE_SAMPLES - 1) / POSITIONS_PER_TILE + 2;
  localparam int POWER_LAG = (EXCHANGE_POWERS - 1) / POSITIONS_PER_TILE + 2;

  // enabled cycles from the tile input register to the tile result register
  localparam int TILE_LATENCY = SAMPLE_LAG + POWER_LAG + 13;

  // Zero vectors loaded into the feeder register clear every tile register within this many enabled cycles: the
  // feeder and input registers, TILE_LATENCY more to the result register, and one register each that a seam
  // strap can add on the sample side and on the power side.
  localparam int FLUSH_CYCLES = TILE_LATENCY + 4;

  // scan
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + 1;

  // register port
  localparam int CFG_ADDRESS_BITS = 8;
  localparam int CFG_DATA_BITS = 32;

endpackage
