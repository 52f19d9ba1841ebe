package sse_timing_pkg;

  import sse_pkg::*;

  // engines a tile, from the grade's build when it names one
`ifdef SSE_TILE_ENGINES
  localparam int TILE_ENGINES = `SSE_TILE_ENGINES;
`else
  localparam int TILE_ENGINES = 2;
`endif

  // engine latencies, counted from the issue cycle
  localparam int ENGINE_FACTOR_DELAY = 10;
  localparam int ENGINE_RESULT_DELAY = 10;
  localparam int ENGINE_X_DELAY = ENGINE_FACTOR_DELAY + ENGINE_RESULT_DELAY;
  localparam int ENGINE_DIR_DELAY = 19;

  // tile pipeline
  localparam int ISSUE_BASE = 2;
  localparam int BCAST_HOPS = 3;
  localparam int PAIR_EMIT_SHIFT = 2;
  localparam int PARK_RD_LATENCY = 4;
  localparam int PARK_WR_LATENCY = 3;
  localparam int PARK_RD_SAMPLE = 2;

  // bcast word kinds
  localparam logic [1:0] KIND_QR = 2'd0;
  localparam logic [1:0] KIND_LEFT = 2'd1;
  localparam logic [1:0] KIND_RIGHT = 2'd2;

  // x sources other than a position
  localparam int SOURCE_SNAP_A = -1;
  localparam int SOURCE_SNAP_B = -2;

  // fold table
  // Position 0 is the diagonal of column 15-t and position 1 the diagonal of
  // column t. Column t follows from row 0, then column 15-t from row 0.
  // Position p runs on engine p / frame in cycle p % frame of every frame.

  function automatic int frame_length(input int engines);
    return frame_cycles(engines);
  endfunction

  function automatic int position_engine(input int position, input int engines);
    return position / frame_cycles(engines);
  endfunction

  function automatic int position_cycle(input int position, input int engines);
    return position % frame_cycles(engines);
  endfunction

  function automatic bit position_boundary(input int position);
    return position < 2;
  endfunction

  function automatic int position_row(input int tile, input int position);
    if (position == 0) begin
      return CHANNELS - 1 - tile;
    end
    if (position == 1) begin
      return tile;
    end
    if (position <= tile + 1) begin
      return position - 2;
    end
    return position - tile - 2;
  endfunction

  function automatic int position_entry(input int tile, input int position);
    if (position == 0) begin
      return CELLS_PER_TILE - 1;
    end
    if (position == 1) begin
      return tile;
    end
    if (position <= tile + 1) begin
      return position - 2;
    end
    return position - 1;
  endfunction

  function automatic int entry_position(input int tile, input int entry);
    if (entry == CELLS_PER_TILE - 1) begin
      return 0;
    end
    if (entry == tile) begin
      return 1;
    end
    if (entry < tile) begin
      return entry + 2;
    end
    return entry + 1;
  endfunction

  function automatic int x_source(input int tile, input int position);
    if (position == 0) begin
      return CELLS_PER_TILE - 1;
    end
    if (position == 1) begin
      return (tile == 0) ? SOURCE_SNAP_A : tile + 1;
    end
    if (position == tile + 2) begin
      return SOURCE_SNAP_B;
    end
    if (position == 2) begin
      return SOURCE_SNAP_A;
    end
    return position - 1;
  endfunction

  // the tile and position of the boundary cell of a row
  function automatic int row_boundary_tile(input int row);
    return (row < TILES) ? row : CHANNELS - 1 - row;
  endfunction

  function automatic int row_boundary_position(input int row);
    return (row < TILES) ? 1 : 0;
  endfunction

  // Tiles 2l and 2l+1 share bcast lane l, so the odd tile holds its words
  // back by two cycles.
  function automatic int emit_delay(input int tile, input int engines);
    return emit_base(engines) + ((tile % 2 == 1) ? PAIR_EMIT_SHIFT : 0);
  endfunction

  // cycles from an internal op's issue load back to the arrival of its row's
  // word at the tile input register, for a given internal offset and emit base
  function automatic int dir_slack(input int tile, input int position, input int offset,
                                   input int base, input int engines);
    int row;
    int source_tile;
    int frame;
    frame = frame_cycles(engines);
    row = position_row(tile, position);
    source_tile = row_boundary_tile(row);
    return offset * frame + position_cycle(position, engines)
         - position_cycle(row_boundary_position(row), engines)
         - ENGINE_DIR_DELAY - base - ((source_tile % 2 == 1) ? PAIR_EMIT_SHIFT : 0)
         - BCAST_HOPS - 1;
  endfunction

  // D is the smallest offset that lands every internal op one to two frames
  // after its word's arrival at the tile input register, over every row and
  // position. The frame grid leaves at least one cycle there at every size,
  // so the word is always taken from a capture register.
  function automatic int internal_offset(input int engines);
    int frame;
    frame = frame_cycles(engines);
    return (ENGINE_DIR_DELAY + BCAST_HOPS + 2 + PAIR_EMIT_SHIFT + 1 + frame - 1) / frame;
  endfunction

  // A word that comes too early for the previous copy is held back at the
  // source instead.
  function automatic int emit_base(input int engines);
    int frame;
    int spare;
    frame = frame_cycles(engines);
    spare = internal_offset(engines) * frame - ENGINE_DIR_DELAY - BCAST_HOPS - 2
          - PAIR_EMIT_SHIFT - 1;
    return max_int(0, spare - (frame - 3));
  endfunction

  // P, the frames from one row's boundary op to the next row's
  function automatic int row_period(input int engines);
    int frame;
    int needed;
    frame = frame_cycles(engines);
    needed = internal_offset(engines) * frame + ENGINE_X_DELAY + 2
           + max_int((CELLS_PER_TILE - 1) % frame, frame - 2);
    return (needed + frame - 1) / frame;
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // frames from the row-0 frame of a snapshot to the op of a position
  function automatic int position_frame(input int tile, input int position, input int engines);
    return row_period(engines) * position_row(tile, position)
         + (position_boundary(position) ? 0 : internal_offset(engines));
  endfunction

  // issue cycle of a position, from cycle 0 of the row-0 frame at the tile port
  function automatic int issue_cycle(input int tile, input int position, input int engines);
    return position_frame(tile, position, engines) * frame_cycles(engines)
         + position_cycle(position, engines) + ISSUE_BASE;
  endfunction

  // cycle in which an entry is sampled for the engine
  function automatic int entry_read_cycle(input int tile, input int entry, input int engines);
    return issue_cycle(tile, entry_position(tile, entry), engines) + ENGINE_FACTOR_DELAY - 1;
  endfunction

  // cycle at whose end the entry takes its new value
  function automatic int entry_write_cycle(input int tile, input int entry, input int engines);
    return issue_cycle(tile, entry_position(tile, entry), engines)
         + ENGINE_FACTOR_DELAY + ENGINE_RESULT_DELAY;
  endfunction

  // x delay registers: a chain captures the producer output and shifts once a
  // frame, and stage j holds a value from j-1 to j frames after its capture
  function automatic int chain_stage(input int tile, input int position, input int engines);
    int source;
    int delay;
    int frame;
    frame = frame_cycles(engines);
    source = x_source(tile, position);
    if (source < 0) begin
      return 0;
    end
    delay = issue_cycle(tile, position, engines) - 1
          - (issue_cycle(tile, source, engines) + ENGINE_X_DELAY);
    return (delay + frame - 1) / frame;
  endfunction

  function automatic int chain_phase(input int tile, input int position, input int engines);
    int source;
    source = x_source(tile, position);
    if (source < 0) begin
      return 0;
    end
    return (issue_cycle(tile, source, engines) + ENGINE_X_DELAY) % frame_cycles(engines);
  endfunction

  function automatic int chain_depth(input int engines);
    int frame;
    frame = frame_cycles(engines);
    return (row_period(engines) * frame - ENGINE_X_DELAY + frame - 1) / frame;
  endfunction

  // snapshot line: stage 1 is loaded in cycle 1 of the frame, and stage j
  // holds the snapshot from cycle (j-1)*frame+2 to j*frame+1
  function automatic int snap_stage(input int tile, input int position, input int engines);
    int use_cycle;
    int frame;
    frame = frame_cycles(engines);
    use_cycle = issue_cycle(tile, position, engines) - 1;
    return (use_cycle - 1 + frame - 1) / frame;
  endfunction

  function automatic int snap_depth(input int engines);
    int frame;
    frame = frame_cycles(engines);
    return (internal_offset(engines) * frame + frame + ISSUE_BASE - 3 + frame - 1) / frame;
  endfunction

  // direction words: arrival phase at the tile input register, and whether
  // an internal op takes the previous capture rather than the newest
  function automatic int dir_arrival_phase(input int tile, input int position, input int engines);
    int row;
    int source_tile;
    row = position_row(tile, position);
    source_tile = row_boundary_tile(row);
    return (position_cycle(row_boundary_position(row), engines) + ISSUE_BASE + ENGINE_DIR_DELAY
            + emit_delay(source_tile, engines) + BCAST_HOPS) % frame_cycles(engines);
  endfunction

  function automatic bit dir_takes_previous(input int tile, input int position, input int engines);
    return dir_slack(tile, position, internal_offset(engines), emit_base(engines), engines)
         > frame_cycles(engines);
  endfunction

  // Jacobi step. Times count from the second cycle after the command is at
  // the port, in which the step count is 1.
  localparam int JACOBI_SUM_AT = 15;
  localparam int JACOBI_WORD_AT = 28;
  localparam int JACOBI_LEFT_MAX = 9;
  localparam int JACOBI_RIGHT_MAX = 18;

  // left rotations wait for the last left word, sent late by an odd tile and
  // sorted in the cycle after the pins
  function automatic int jacobi_left_start(input int engines);
    return JACOBI_WORD_AT + 1 + ENGINE_DIR_DELAY + emit_base(engines) + PAIR_EMIT_SHIFT + BCAST_HOPS + 2;
  endfunction

  // The first column values go out once every left result is written. A
  // partner that holds the second column reads its own value ten cycles
  // before the first value arrives, which is seven cycles before the send.
  function automatic int jacobi_send_start(input int engines);
    return jacobi_left_start(engines) + (JACOBI_LEFT_MAX + 1) / 2 - 1 + ENGINE_X_DELAY + 3
         + ENGINE_FACTOR_DELAY - 3;
  endfunction

  // least distance between two Jacobi commands at the port
  function automatic int jacobi_step_cycles(input int engines);
    return jacobi_send_start(engines) + JACOBI_RIGHT_MAX / 2 - 1 + 3 + 1 + ENGINE_X_DELAY + 1;
  endfunction

  // Jacobi command on ctl_command: kind, slot and step
  localparam logic [1:0] COMMAND_STEP = 2'd1;
  localparam logic [1:0] COMMAND_FINAL = 2'd2;

  // Row moves. The park controller reads the old entries out of the slot and
  // writes the new ones MOVE_READ_DELAY cycles after the row command leaves
  // the scheduler, and an engine read sees a loaded entry from MOVE_LOAD_LEAD
  // cycles after the command.
  localparam int MOVE_READ_DELAY = 10;
  localparam int MOVE_LOAD_LEAD = 11;

  // least frames from a cell's last snapshot to the first snapshot of the
  // cell that takes over its slot
  localparam int HANDOVER_FRAMES = 10;

  // entries of a row that one move takes: all, the boundary entry alone, or
  // the internal entries
  localparam int PART_ROW = 0;
  localparam int PART_BOUNDARY = 1;
  localparam int PART_INTERNAL = 2;

  function automatic bit entry_in_part(input int tile, input int entry, input int part);
    if (part == PART_ROW) begin
      return 1'b1;
    end
    return position_boundary(entry_position(tile, entry)) == (part == PART_BOUNDARY);
  endfunction

  // Cycles that a move of a part can wait for the park port and still come
  // after the old cell's last write and before the new cell's first read, in
  // every row, when it is due at the latest write of the part in any row.
  function automatic int move_spare(input int part, input int engines);
    int span;
    int row;
    int latest_write;
    int earliest_read;
    span = row_period(engines) * frame_cycles(engines);
    latest_write = 0;
    earliest_read = HANDOVER_FRAMES * span;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int entry = 0; entry < CELLS_PER_TILE; entry++) begin
        if (entry_in_part(tile, entry, part)) begin
          row = position_row(tile, entry_position(tile, entry));
          latest_write = max_int(latest_write, entry_write_cycle(tile, entry, engines) - row * span);
          earliest_read = -max_int(-earliest_read, row * span - entry_read_cycle(tile, entry, engines));
        end
      end
    end
    return HANDOVER_FRAMES * frame_cycles(engines) + earliest_read - latest_write + MOVE_READ_DELAY
         - MOVE_LOAD_LEAD - 1;
  endfunction

  // Park port cycles that the row commands of one cell change reserve (a load
  // and a park a row, and a merge read in rows 8 to 15), and the mean cycles
  // from one cell change to the next, one every PULSES_PER_BANK frames. The
  // row scheduler reserves them in all eight macros at once.
  localparam int MOVE_PORT_CYCLES = 2 * CHANNELS + CHANNELS / 2;

  function automatic int cell_change_cycles(input int engines);
    return PULSES_PER_BANK * frame_cycles(engines);
  endfunction

  localparam int FRAME = frame_cycles(TILE_ENGINES);
  localparam int ROW_PERIOD = row_period(TILE_ENGINES);
  localparam int INTERNAL_OFFSET = internal_offset(TILE_ENGINES);

endpackage
