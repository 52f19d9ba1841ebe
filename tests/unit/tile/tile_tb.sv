`timescale 1ns / 1ps

module tile_tb;

  import sse_pkg::*;
  import sse_timing_pkg::*;

  parameter int ENGINES = sse_timing_pkg::TILE_ENGINES;

  localparam int FR = frame_cycles(ENGINES);
  localparam int MAX_FRAMES = 512;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_OPS = 1024;
  localparam int RESET_CYCLES = 5;
  localparam int SPARE_CYCLES = 4;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // vectors
  logic [523:0] frame_table [MAX_FRAMES];
  logic [575:0] word_table [MAX_FRAMES];
  logic [31:0]  start_table [32 * 256];
  logic [31:0]  final_table [32 * 256];
  logic [31:0]  saturation_table [TILES];
  int           frame_count;
  int           tile;
  string        folder;
  int           first_frame = MAX_CYCLES;
  int           reset_at;

  // tile ports
  logic                                 ctl_reset;
  logic [2:0]                           tile_id;
  logic                                 ctl_frame;
  logic [1:0]                           ctl_mode;
  logic                                 ctl_snap_valid;
  logic [1:0]                           ctl_snap_slot;
  logic [15:0]                          ctl_command;
  logic [63:0]                          snap_data;
  logic [1:0]                           ctl_status;
  logic [BCAST_W-1:0]                   bcast_out_word;
  logic                                 bcast_out_valid;
  logic [BCAST_LANES-1:0][BCAST_W-1:0]  bcast_in_word;
  logic [BCAST_LANES-1:0]               bcast_in_valid;
  logic [1:0]                           park_wr_en;
  logic [1:0][PARK_ADDR_W-1:0]          park_wr_addr;
  logic [63:0]                          park_wr_data;
  logic [1:0]                           park_rd_en;
  logic [1:0][PARK_ADDR_W-1:0]          park_rd_addr;
  logic [63:0]                          park_rd_data;
  logic [63:0]                          xchg_out_data;
  logic                                 xchg_out_valid;
  logic [TILE_SCAN_CHAINS-1:0]          scan_out;

  // other tiles' words, and the spine's lane registers
  logic [TILES-1:0][BCAST_W-1:0]        model_word;
  logic [TILES-1:0]                     model_valid;
  logic [TILES-1:0][BCAST_W-1:0]        spine_word;
  logic [TILES-1:0]                     spine_valid;

  sse_tile #(
    .TILE_ENGINES(ENGINES)
  ) dut (
    .clk(clk),
    .ctl_reset(ctl_reset),
    .tile_id(tile_id),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data),
    .ctl_status(ctl_status),
    .bcast_out_word(bcast_out_word),
    .bcast_out_valid(bcast_out_valid),
    .bcast_in_word(bcast_in_word),
    .bcast_in_valid(bcast_in_valid),
    .park_wr_en(park_wr_en),
    .park_wr_addr(park_wr_addr),
    .park_wr_data(park_wr_data),
    .park_rd_en(park_rd_en),
    .park_rd_addr(park_rd_addr),
    .park_rd_data(park_rd_data),
    .xchg_out_data(xchg_out_data),
    .xchg_out_valid(xchg_out_valid),
    .xchg_in_left('0),
    .xchg_in_right('0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always_comb begin
    for (int index = 0; index < TILES; index++) begin
      spine_word[index] = (index == tile) ? bcast_out_word : model_word[index];
      spine_valid[index] = (index == tile) ? bcast_out_valid : model_valid[index];
    end
  end

  sse_bcast spine (
    .clk(clk),
    .reset(ctl_reset),
    .test_enable(1'b0),
    .tile_word(spine_word),
    .tile_valid(spine_valid),
    .lane_word(bcast_in_word),
    .lane_valid(bcast_in_valid),
    .xchg_out_data('0),
    .xchg_out_valid('0),
    .xchg_in_left(),
    .xchg_in_right()
  );

  int errors = 0;

  function automatic int frame_start(input int frame);
    return first_frame + frame * FR;
  endfunction

  function automatic bit frame_valid(input int frame);
    return frame >= 0 && frame < frame_count && frame_table[frame][520];
  endfunction

  function automatic int frame_cell(input int frame);
    return int'(frame_table[frame][519:512]);
  endfunction

  // any slot rule will do; this one differs from the cell's low bits
  function automatic int slot_of(input int range_cell);
    return (range_cell + 2) % SLOTS;
  endfunction

  function automatic logic [DIR_W-1:0] row_word(input int frame, input int row);
    return word_table[frame][36 * row +: DIR_W];
  endfunction

  // factor element held by an entry of this tile
  function automatic int entry_index(input int range_cell, input int entry);
    int row;
    int col;
    if (entry <= tile) begin
      row = entry;
      col = tile;
    end else begin
      row = entry - tile - 1;
      col = CHANNELS - 1 - tile;
    end
    return range_cell * 256 + row * CHANNELS + col;
  endfunction

  // park schedule
  int          op_count = 0;
  int          op_cycle [MAX_OPS];
  int          op_lane [MAX_OPS];
  int          op_slot [MAX_OPS];
  int          op_entry [MAX_OPS];
  bit          op_write [MAX_OPS];
  bit          op_read [MAX_OPS];
  logic [31:0] op_data [MAX_OPS];
  logic [31:0] op_expect [MAX_OPS];
  bit          lane_taken [2][MAX_CYCLES];
  int          compared = 0;

  function automatic int take_cycle(input int lane, input int earliest);
    int at;
    at = earliest;
    while (lane_taken[lane][at]) begin
      at++;
    end
    lane_taken[lane][at] = 1'b1;
    return at;
  endfunction

  task automatic add_op(input int at, input int lane, input int slot, input int entry,
                        input bit write, input logic [31:0] data, input bit read,
                        input logic [31:0] expected);
    op_cycle[op_count] = at;
    op_lane[op_count] = lane;
    op_slot[op_count] = slot;
    op_entry[op_count] = entry;
    op_write[op_count] = write;
    op_data[op_count] = data;
    op_read[op_count] = read;
    op_expect[op_count] = expected;
    op_count++;
  endtask

  // Each slot keeps its first cell from the start. A later cell of the same
  // slot is swapped in entry by entry, between the old cell's last write and
  // the new cell's first read of that entry.
  task automatic plan_park(input int base, output int end_cycle);
    int first [32];
    int last [32];
    int holder [SLOTS];
    int swaps;
    int load_cycle;
    for (int range_cell = 0; range_cell < 32; range_cell++) begin
      first[range_cell] = -1;
      last[range_cell] = -1;
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_valid(frame)) begin
        if (first[frame_cell(frame)] < 0) begin
          first[frame_cell(frame)] = frame;
        end
        last[frame_cell(frame)] = frame;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      holder[slot] = -1;
    end
    op_count = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int at = 0; at < MAX_CYCLES; at++) begin
        lane_taken[lane][at] = 1'b0;
      end
    end
    load_cycle = base;
    swaps = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      int range_cell;
      int slot;
      if (!frame_valid(frame) || first[frame_cell(frame)] != frame) begin
        continue;
      end
      range_cell = frame_cell(frame);
      slot = slot_of(range_cell);
      if (holder[slot] < 0) begin
        for (int entry = 0; entry < CELLS_PER_TILE; entry++) begin
          add_op(take_cycle(entry % 2, load_cycle), entry % 2, slot, entry,
                 1'b1, start_table[entry_index(range_cell, entry)], 1'b0, '0);
        end
        load_cycle += CELLS_PER_TILE / 2 + 1;
      end else begin
        int old_cell;
        old_cell = holder[slot];
        for (int entry = 0; entry < CELLS_PER_TILE; entry++) begin
          int earliest;
          int latest;
          int at;
          earliest = frame_start(last[old_cell]) + entry_write_cycle(tile, entry, ENGINES) - 1;
          latest = frame_start(frame) + entry_read_cycle(tile, entry, ENGINES) - PARK_WR_LATENCY;
          at = take_cycle(swaps % 2, earliest);
          if (at > latest) begin
            $error("park window of entry %0d missed (%0d > %0d)", entry, at, latest);
            errors++;
          end
          add_op(at, swaps % 2, slot, entry, 1'b1, start_table[entry_index(range_cell, entry)],
                 1'b1, final_table[entry_index(old_cell, entry)]);
        end
        swaps++;
      end
      holder[slot] = range_cell;
    end
    end_cycle = frame_start(frame_count) + issue_cycle(0, 0, ENGINES) + ENGINE_X_DELAY + 64;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (holder[slot] >= 0) begin
        for (int entry = 0; entry < CELLS_PER_TILE; entry++) begin
          add_op(take_cycle(entry % 2, end_cycle), entry % 2, slot, entry, 1'b0, '0,
                 1'b1, final_table[entry_index(holder[slot], entry)]);
        end
      end
    end
  endtask

  // park port driver and read check
  logic [31:0] read_expect [2][PARK_RD_LATENCY + 1];
  bit          read_pending [2][PARK_RD_LATENCY + 1];
  int          read_slot_note [2][PARK_RD_LATENCY + 1];
  int          read_entry_note [2][PARK_RD_LATENCY + 1];

  always @(negedge clk) begin
    park_wr_en = '0;
    park_rd_en = '0;
    park_wr_addr = '0;
    park_rd_addr = '0;
    park_wr_data = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int stage = PARK_RD_LATENCY; stage > 0; stage--) begin
        read_pending[lane][stage] = read_pending[lane][stage-1];
        read_expect[lane][stage] = read_expect[lane][stage-1];
        read_slot_note[lane][stage] = read_slot_note[lane][stage-1];
        read_entry_note[lane][stage] = read_entry_note[lane][stage-1];
      end
      read_pending[lane][0] = 1'b0;
    end
    for (int index = 0; index < op_count; index++) begin
      if (op_cycle[index] == cycle) begin
        int lane;
        lane = op_lane[index];
        if (op_write[index]) begin
          park_wr_en[lane] = 1'b1;
          park_wr_addr[lane] = {2'(op_slot[index]), 5'(op_entry[index])};
          park_wr_data[32*lane +: 32] = op_data[index];
        end
        if (op_read[index]) begin
          park_rd_en[lane] = 1'b1;
          park_rd_addr[lane] = {2'(op_slot[index]), 5'(op_entry[index])};
          read_pending[lane][0] = 1'b1;
          read_expect[lane][0] = op_expect[index];
          read_slot_note[lane][0] = op_slot[index];
          read_entry_note[lane][0] = op_entry[index];
        end
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (ctl_reset) begin
        for (int stage = 0; stage <= PARK_RD_LATENCY; stage++) begin
          read_pending[lane][stage] = 1'b0;
        end
      end
      if (read_pending[lane][PARK_RD_LATENCY]) begin
        compared++;
        if (park_rd_data[32*lane +: 32] !== read_expect[lane][PARK_RD_LATENCY]) begin
          errors++;
          $error("slot %0d entry %0d: read %08x, model %08x", read_slot_note[lane][PARK_RD_LATENCY],
                 read_entry_note[lane][PARK_RD_LATENCY], park_rd_data[32*lane +: 32],
                 read_expect[lane][PARK_RD_LATENCY]);
        end
      end
    end
  end

  // frames, snapshots and the other tiles' words
  always @(negedge clk) begin
    int offset;
    int frame;
    ctl_frame = 1'b0;
    ctl_snap_valid = 1'b0;
    ctl_snap_slot = 2'($urandom);
    snap_data = {$urandom, $urandom};
    if (cycle >= first_frame && (cycle - first_frame) % FR == 0) begin
      frame = (cycle - first_frame) / FR;
      ctl_frame = 1'b1;
      if (frame_valid(frame)) begin
        ctl_snap_valid = 1'b1;
        ctl_snap_slot = 2'(slot_of(frame_cell(frame)));
        snap_data = {frame_table[frame][32 * (CHANNELS - 1 - tile) +: 32],
                     frame_table[frame][32 * tile +: 32]};
      end
    end
    for (int source = 0; source < TILES; source++) begin
      model_valid[source] = 1'b0;
      model_word[source] = {$urandom, $urandom};
      for (int position = 0; position < 2; position++) begin
        offset = cycle - first_frame - issue_cycle(source, position, ENGINES) - ENGINE_DIR_DELAY
               - emit_delay(source, ENGINES) - 1;
        if (offset >= 0 && offset % FR == 0 && frame_valid(offset / FR)) begin
          model_valid[source] = 1'b1;
          model_word[source] = {KIND_QR, 4'(position_row(source, position)),
                                row_word(offset / FR, position_row(source, position))};
        end
      end
    end
  end

  // words sent by the tile, and saturation pulses
  int emitted = 0;
  int saturated = 0;

  always @(negedge clk) begin
    if (!ctl_reset && ctl_status[0] === 1'b1) begin
      saturated++;
    end
    if (!ctl_reset && bcast_out_valid) begin
      int row;
      int position;
      int offset;
      row = int'(bcast_out_word[DIR_W +: 4]);
      position = row_boundary_position(row);
      offset = cycle - first_frame - issue_cycle(tile, position, ENGINES) - ENGINE_DIR_DELAY
             - emit_delay(tile, ENGINES) - 1;
      emitted++;
      if (row_boundary_tile(row) != tile || offset < 0 || offset % FR != 0
          || !frame_valid(offset / FR)) begin
        errors++;
        $error("unexpected word for row %0d in cycle %0d", row, cycle);
      end else if (bcast_out_word[DIR_W-1:0] !== row_word(offset / FR, row)
                   || bcast_out_word[BCAST_W-1 -: 2] !== KIND_QR) begin
        errors++;
        $error("row %0d word of frame %0d: %09x, model %09x", row, offset / FR,
               bcast_out_word[DIR_W-1:0], row_word(offset / FR, row));
      end
    end
    if (!ctl_reset && cycle > 4 && $isunknown({bcast_out_valid, ctl_status, xchg_out_valid})) begin
      errors++;
      $error("unknown control output in cycle %0d", cycle);
    end
  end

  initial begin
    int end_cycle;
    int valid_frames;
    int busy_end;
    int reset_start;
    if (!$value$plusargs("tile=%d", tile)) begin
      tile = 0;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    frame_count = 0;
    begin
      int handle;
      handle = $fopen({folder, "/frames.count"}, "r");
      if (handle == 0) begin
        $fatal(1, "no vectors in %s", folder);
      end
      void'($fscanf(handle, "%d", frame_count));
      $fclose(handle);
    end
    $readmemh({folder, "/frames.hex"}, frame_table);
    $readmemh({folder, "/words.hex"}, word_table);
    $readmemh({folder, "/start.hex"}, start_table);
    $readmemh({folder, "/final.hex"}, final_table);
    $readmemh({folder, "/saturations.hex"}, saturation_table);
    valid_frames = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      valid_frames += int'(frame_valid(frame));
    end

    ctl_reset = 1'b1;
    tile_id = 3'(tile);
    ctl_mode = 2'd1;
    ctl_command = '0;
    repeat (8) @(negedge clk);
    first_frame = cycle + 1 + 140;
    plan_park(cycle + 1, end_cycle);
    @(negedge clk);
    ctl_reset = 1'b0;

    // Reset in the middle of the traffic, then the whole run again, with
    // its first park write in the first cycle after the reset.
    if (reset_at > 0) begin
      wait (cycle == reset_at);
      @(negedge clk);
      ctl_reset = 1'b1;
      reset_start = cycle;
      repeat (RESET_CYCLES - 1) @(negedge clk);
      if (bcast_out_valid || ctl_status != 2'b00) begin
        errors++;
        $error("tile not quiet in reset (cycle %0d)", cycle);
      end
      first_frame = cycle + 1 + 140;
      plan_park(cycle + 1, end_cycle);
      emitted = 0;
      compared = 0;
      saturated = 0;
      @(negedge clk);
      ctl_reset = 1'b0;
      $display("reset from cycle %0d to %0d, run again from cycle %0d", reset_start, cycle - 1, cycle);
    end

    wait (cycle == end_cycle);
    busy_end = cycle;
    while (ctl_status[1] && cycle < MAX_CYCLES - 200) begin
      @(negedge clk);
    end
    if (ctl_status[1]) begin
      errors++;
      $error("tile still busy in cycle %0d", cycle);
    end
    busy_end = cycle;
    for (int index = 0; index < op_count; index++) begin
      if (op_cycle[index] + PARK_RD_LATENCY + 2 > cycle) begin
        wait (cycle == op_cycle[index] + PARK_RD_LATENCY + 2);
      end
    end
    if (emitted != 2 * valid_frames) begin
      errors++;
      $error("%0d words sent, %0d expected", emitted, 2 * valid_frames);
    end
    if ((saturated > 0) != (saturation_table[tile] > 0)) begin
      errors++;
      $error("%0d cycles with saturation, model has %0d saturating ops", saturated, saturation_table[tile]);
    end
    if (compared != op_count - count_writes_only()) begin
      errors++;
      $error("%0d park reads compared", compared);
    end
    $display("FIGURE tile_frame_cycles %0d", FR);
    $display("FIGURE tile_row_period_frames %0d", row_period(ENGINES));
    $display("FIGURE tile_internal_offset_frames %0d", internal_offset(ENGINES));
    $display("FIGURE tile_snapshot_latency_cycles %0d", issue_cycle(0, 0, ENGINES) + ENGINE_X_DELAY);
    $display("FIGURE tile_busy_end_cycle %0d", busy_end - frame_start(frame_count));
    $display("tile %0d, %0d engines: %0d snapshots, %0d words checked, %0d entries compared, %0d saturation pulses",
             tile, ENGINES, valid_frames, emitted, compared, saturated);
    if (errors == 0) begin
      $display("TILE BENCH PASS");
    end else begin
      $display("TILE BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  function automatic int count_writes_only();
    int total;
    total = 0;
    for (int index = 0; index < op_count; index++) begin
      total += int'(!op_read[index]);
    end
    return total;
  endfunction

  initial begin
    #(MAX_CYCLES * 1.0);
    $display("TILE BENCH FAIL (watchdog)");
    $fatal(1);
  end

endmodule
