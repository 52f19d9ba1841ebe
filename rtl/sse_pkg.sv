package sse_pkg;

  // array size
  localparam int CHANNELS = 16;
  localparam int TILES = 8;
  localparam int CELLS_PER_TILE = 17;
  localparam int RANGE_CELLS = 30;
  localparam int PULSES_PER_BANK = 8;
  localparam int SNAPSHOTS_PER_BANK = RANGE_CELLS * PULSES_PER_BANK;
  localparam int STREAMS = 3;
  localparam int SLOTS = 4;

  // number formats
  localparam int SAMPLE_W = 16;
  localparam int ENTRY_W = 16;
  localparam int DATA_W = 20;
  localparam int FRAC_W = 2;
  localparam int CORDIC_STEPS = 16;

  // direction word: kind, row, quadrant flag, phase bits, angle bits
  localparam int DIR_W = 1 + CORDIC_STEPS + CORDIC_STEPS;
  localparam int BCAST_W = 2 + 4 + DIR_W;
  localparam int BCAST_LANES = 4;

  // park port
  localparam int PARK_ENTRY_W = 5;
  localparam int PARK_ADDR_W = PARK_ENTRY_W + 2;

  // scan
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 80;

  // frame length for a given number of engines
  function automatic int frame_cycles(input int engines);
    return (CELLS_PER_TILE + engines - 1) / engines;
  endfunction

endpackage
