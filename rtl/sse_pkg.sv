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

  // scan: chains of at most 2,000 flops; a tile of two engines has 14,355 flops and one of three 17,635,
  // and the top's own flops take 16 chains of their own
`ifdef SSE_TILE_ENGINES
  localparam int TILE_SCAN_CHAINS = (`SSE_TILE_ENGINES <= 2) ? 8 : 7 + `SSE_TILE_ENGINES;
`else
  localparam int TILE_SCAN_CHAINS = 8;
`endif
  localparam int TOP_SCAN_CHAINS = 8 * TILE_SCAN_CHAINS + 16;

  // frame length for a given number of engines
  function automatic int frame_cycles(input int engines);
    return (CELLS_PER_TILE + engines - 1) / engines;
  endfunction

endpackage
