module solve_tb;
  import sse_pkg::*;
  import sse_timing_pkg::*;

  localparam int DWELLS = 2;
  localparam int BANK_READ_LATENCY = 3;

  localparam int STEPS = 128;
  localparam int STEP_CYCLES = jacobi_step_cycles(TILE_ENGINES);

  // cells 0, 14, 15 and 29 are solved, then one cell is read out behind them
  int dwell_banks [DWELLS] = '{2, 1};
  int dwell_shift [DWELLS] = '{2, 0};
  logic dwell_readout [DWELLS] = '{1'b0, 1'b1};
  logic [29:0] dwell_mask [DWELLS] = '{30'h2000_c001, 30'h0000_0008};

  logic clk = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;
  int refill_delay = 0;
  int ready_percent = 100;
  logic loud = 1'b0;
  logic quiet = 1'b0;

  logic [1:0] buf_bank_full;
  logic [71:0] buf_bank_info;
  logic buf_rd_en;
  logic buf_rd_bank;
  logic [7:0] buf_rd_addr;
  logic [511:0] buf_rd_data;
  logic [1:0] buf_release;

  logic ctl_frame;
  logic [1:0] ctl_mode;
  logic ctl_snap_valid;
  logic [4:0] ctl_snap_cell;
  logic [1:0] ctl_snap_slot;
  logic [15:0] ctl_command;
  logic [TILES-1:0][63:0] snap_data;
  logic [TILES-1:0][1:0] tile_status;
  logic [TILES-1:0] tile_clock_enable;
  logic park_clock_enable;
  logic park_command_valid;
  logic [31:0] park_command;
  logic [TILES-1:0] park_result_valid;
  logic [TILES-1:0][63:0] park_result;
  logic vstore_step_valid;
  logic vstore_step_first;
  logic vstore_step_half;
  logic vstore_step_odd;
  logic vstore_drain_valid;
  logic vstore_drain_half;
  logic vstore_result_ready;
  logic vstore_step_ready;
  logic vstore_drain_ready;
  logic vstore_result_valid;
  logic [63:0] vstore_result_data;
  logic vstore_result_last;
  int vector_word;
  int drains;
  logic drain_half;
  logic [63:0] vectors [$];
  int steps;
  int solves;
  int last_step_cycle;
  logic solve_half;
  logic final_seen;  logic res_word_valid;
  logic [63:0] res_word_data;
  logic res_word_last;
  logic res_word_ready;

  logic [TILES-1:0][1:0] park_wr_en;
  logic [TILES-1:0][1:0][PARK_ADDR_W-1:0] park_wr_addr;
  logic [TILES-1:0][63:0] park_wr_data;
  logic [TILES-1:0][1:0] park_rd_en;
  logic [TILES-1:0][1:0][PARK_ADDR_W-1:0] park_rd_addr;
  logic [TILES-1:0][63:0] park_rd_data;
  int tile_errors [TILES];
  int tile_checks [TILES];

  // buffer model
  int bank_dwell [2];
  int bank_index [2];
  int next_dwell;
  int next_index;
  int refill_at [2];
  logic [239:0] read_done [2];
  logic [BANK_READ_LATENCY-1:0] read_valid;
  logic [BANK_READ_LATENCY-1:0][7:0] read_addr_pipe;
  int read_dwell_pipe [BANK_READ_LATENCY];
  int read_index_pipe [BANK_READ_LATENCY];
  int last_read_cycle;

  // snapshots in flight from the buffer to the tiles
  int issued_dwell [$];
  int issued_index [$];
  int issued_addr [$];
  int frame_cell;
  int frame_dwell;
  int bank_start [DWELLS][8];
  int snapshots;

  int errors = 0;
  int words = 0;
  int expect_dwell = 0;
  int expect_cell = 0;
  int expect_word = 0;
  int expect_cell_solved = 0;

  always #1 clk = ~clk;

  function automatic logic [15:0] sample(input int dwell, input int index, input int address,
                                         input int channel, input int part);
    logic [15:0] value;
    value = {2'(dwell), 2'(index), 8'(address), 4'(channel)};
    return part == 0 ? value : ~value;
  endfunction

  function automatic logic [511:0] bank_word(input int dwell, input int index, input int address);
    logic [511:0] word;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      word[32 * channel +: 16] = sample(dwell, index, address, channel, 0);
      word[32 * channel + 16 +: 16] = sample(dwell, index, address, channel, 1);
    end
    return word;
  endfunction

  // +quiet: R(0,0) and R(15,15) are 1, and odd cells add -1 in R(0,15), so the norm exponent is -13
  // in even cells and -12 in odd ones
  function automatic logic [31:0] quiet_entry(input int range_cell, input int tile, input int entry);
    if (tile == 0 && (entry == 0 || entry == 16)) begin
      return 32'd1;
    end
    if (tile == 0 && entry == 1 && range_cell % 2 == 1) begin
      return {16'hffff, 16'd0};
    end
    return '0;
  endfunction

  function automatic logic [31:0] entry_value(input int range_cell, input int count, input int tile,
                                              input int entry);
    if (quiet) begin
      return quiet_entry(range_cell, tile, entry);
    end
    if (loud) begin
      return {2'b01, 9'(count), 5'(range_cell), 2'b01, 3'(tile), 5'(entry), 6'h1a};
    end
    return {1'b0, 10'(count), 5'(range_cell), 1'b0, 3'(tile), 5'(entry), 7'h5a};
  endfunction

  // R entry (row, column) of a cell after the whole dwell
  function automatic logic [31:0] r_entry(input int dwell, input int range_cell, input int row,
                                          input int column);
    int tile;
    int entry;
    if (column < TILES) begin
      tile = column;
      entry = row;
    end else begin
      tile = CHANNELS - 1 - column;
      entry = tile + 1 + row;
    end
    return entry_value(range_cell, 8 * dwell_banks[dwell], tile, entry);
  endfunction

  function automatic logic [63:0] packet_word(input int dwell, input int range_cell, input int word);
    int row;
    int column;
    int index;
    logic [63:0] data;
    index = 0;
    data = '0;
    for (row = 0; row < CHANNELS; row++) begin
      for (column = row; column < CHANNELS; column++) begin
        if (index / 2 == word) begin
          data[32 * (index % 2) +: 32] = r_entry(dwell, range_cell, row, column);
        end
        index++;
      end
    end
    return data;
  endfunction

  task automatic fill(input int bank);
    bank_dwell[bank] = next_dwell;
    bank_index[bank] = next_index;
    read_done[bank] = '0;
    buf_bank_full[bank] = 1'b1;
    buf_bank_info[36 * bank +: 36] = {next_index == 0, next_index == dwell_banks[next_dwell] - 1,
                                      3'(dwell_shift[next_dwell]), dwell_readout[next_dwell],
                                      dwell_mask[next_dwell]};
    next_index = next_index + 1;
    if (next_index == dwell_banks[next_dwell]) begin
      next_index = 0;
      next_dwell = next_dwell + 1;
    end
  endtask

  sse_sched u_sched (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .buf_bank_full(buf_bank_full),
    .buf_bank_info(buf_bank_info),
    .buf_rd_en(buf_rd_en),
    .buf_rd_bank(buf_rd_bank),
    .buf_rd_addr(buf_rd_addr),
    .buf_rd_data(buf_rd_data),
    .buf_release(buf_release),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_cell(ctl_snap_cell),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data),
    .tile_status(tile_status),
    .tile_clock_enable(tile_clock_enable),
    .park_clock_enable(park_clock_enable),
    .park_command_valid(park_command_valid),
    .park_command(park_command),
    .park_result_valid(park_result_valid),
    .park_result(park_result),
    .vstore_step_valid(vstore_step_valid),
    .vstore_step_first(vstore_step_first),
    .vstore_step_half(vstore_step_half),
    .vstore_step_odd(vstore_step_odd),
    .vstore_step_ready(vstore_step_ready),
    .vstore_drain_valid(vstore_drain_valid),
    .vstore_drain_half(vstore_drain_half),
    .vstore_drain_ready(vstore_drain_ready),
    .vstore_result_valid(vstore_result_valid),
    .vstore_result_data(vstore_result_data),
    .vstore_result_last(vstore_result_last),
    .vstore_result_ready(vstore_result_ready),
    .res_word_valid(res_word_valid),
    .res_word_data(res_word_data),
    .res_word_last(res_word_last),
    .res_word_ready(res_word_ready)
  );

  assign tile_status = '0;

  // shared part of the park controllers
  logic [4:0] park_sram_op;
  logic [4:0] park_sram_index;
  logic [4:0] park_sram_cell;
  logic [3:0] park_sram_shared;
  logic [2:0] park_sram_tile;
  logic [5:0] park_action_op;
  logic [4:0] park_action_index;
  logic [1:0] park_action_slot;
  logic [2:0] park_action_flags;
  logic park_action_upper;
  logic park_scale_right;
  logic [4:0] park_scale_amount;

  sse_park_control u_park_control (
    .clk(clk),
    .reset(reset),
    .command_valid(park_command_valid),
    .command(park_command),
    .sram_op(park_sram_op),
    .sram_index(park_sram_index),
    .sram_cell(park_sram_cell),
    .sram_shared(park_sram_shared),
    .sram_tile(park_sram_tile),
    .action_op(park_action_op),
    .action_index(park_action_index),
    .action_slot(park_action_slot),
    .action_flags(park_action_flags),
    .action_upper(park_action_upper),
    .scale_right(park_scale_right),
    .scale_amount(park_scale_amount)
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    sse_park #(
      .TILE(tile)
    ) u_park (
      .clk(clk),
      .reset(reset),
      .sram_op(park_sram_op),
      .sram_index(park_sram_index),
      .sram_cell(park_sram_cell),
      .sram_shared(park_sram_shared),
      .sram_tile(park_sram_tile),
      .action_op(park_action_op),
      .action_index(park_action_index),
      .action_slot(park_action_slot),
      .action_flags(park_action_flags),
      .action_upper(park_action_upper),
      .scale_right(park_scale_right),
      .scale_amount(park_scale_amount),
      .result_valid(park_result_valid[tile]),
      .result(park_result[tile]),
      .park_wr_en(park_wr_en[tile]),
      .park_wr_addr(park_wr_addr[tile]),
      .park_wr_data(park_wr_data[tile]),
      .park_rd_en(park_rd_en[tile]),
      .park_rd_addr(park_rd_addr[tile]),
      .park_rd_data(park_rd_data[tile])
    );

    park_tile_model #(
      .TILE(tile)
    ) u_model (
      .clk(clk),
      .ctl_frame(ctl_frame),
      .ctl_snap_valid(ctl_snap_valid),
      .ctl_snap_slot(ctl_snap_slot),
      .range_cell(frame_cell),
      .dwell(frame_dwell),
      .park_wr_en(park_wr_en[tile]),
      .park_wr_addr(park_wr_addr[tile]),
      .park_wr_data(park_wr_data[tile]),
      .park_rd_en(park_rd_en[tile]),
      .park_rd_addr(park_rd_addr[tile]),
      .park_rd_data(park_rd_data[tile]),
      .errors(tile_errors[tile]),
      .checks(tile_checks[tile])
    );
  end

  initial begin
    if ($value$plusargs("refill_delay=%d", refill_delay)) begin
      $display("refill delay %0d cycles", refill_delay);
    end
    if ($value$plusargs("ready_percent=%d", ready_percent)) begin
      $display("result ready %0d%% of cycles", ready_percent);
    end
    if ($test$plusargs("loud")) begin
      loud = 1'b1;
      $display("every part at bit length 15");
    end
    if ($test$plusargs("quiet")) begin
      quiet = 1'b1;
      $display("two or three parts of unit size");
    end
    buf_bank_full = '0;
    buf_bank_info = '0;
    next_dwell = 0;
    next_index = 0;
    refill_at[0] = -1;
    refill_at[1] = -1;
    last_read_cycle = -10;
    snapshots = 0;
    frame_cell = 0;
    frame_dwell = 0;
    repeat (5) @(posedge clk);
    reset = 1'b0;
    fill(0);
    fill(1);
  end

  // buffer reads, releases and refills
  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_valid <= {read_valid[BANK_READ_LATENCY-2:0], buf_rd_en};
    read_addr_pipe <= {read_addr_pipe[BANK_READ_LATENCY-2:0], buf_rd_addr};
    for (int stage = BANK_READ_LATENCY - 1; stage > 0; stage--) begin
      read_dwell_pipe[stage] <= read_dwell_pipe[stage-1];
      read_index_pipe[stage] <= read_index_pipe[stage-1];
    end
    read_dwell_pipe[0] <= bank_dwell[buf_rd_bank];
    read_index_pipe[0] <= bank_index[buf_rd_bank];
    if (reset) begin
      read_valid <= '0;
    end
    if (!reset && buf_rd_en) begin
      if (cycle == last_read_cycle + 1) begin
        $display("ERROR cycle %0d: buffer reads in consecutive cycles", cycle);
        errors++;
      end
      last_read_cycle = cycle;
      if (!buf_bank_full[buf_rd_bank] || buf_rd_addr >= 240 || read_done[buf_rd_bank][buf_rd_addr]) begin
        $display("ERROR cycle %0d: read of bank %0d slot %0d not allowed", cycle, buf_rd_bank, buf_rd_addr);
        errors++;
      end else begin
        read_done[buf_rd_bank][buf_rd_addr] = 1'b1;
      end
      issued_dwell.push_back(bank_dwell[buf_rd_bank]);
      issued_index.push_back(bank_index[buf_rd_bank]);
      issued_addr.push_back(buf_rd_addr);
      if (buf_rd_addr == 0 && bank_dwell[buf_rd_bank] < DWELLS) begin
        bank_start[bank_dwell[buf_rd_bank]][bank_index[buf_rd_bank]] = cycle;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (buf_release[bank]) begin
        if (read_done[bank] != {240{1'b1}}) begin
          $display("ERROR cycle %0d: bank %0d released before every slot was read", cycle, bank);
          errors++;
        end
        buf_bank_full[bank] = 1'b0;
        refill_at[bank] = cycle + refill_delay;
      end
      if (refill_at[bank] >= 0 && cycle >= refill_at[bank]) begin
        refill_at[bank] = -1;
        if (next_dwell < DWELLS) begin
          fill(bank);
        end
      end
    end
  end

  always_comb begin
    buf_rd_data = 'x;
    if (read_valid[BANK_READ_LATENCY-1]) begin
      buf_rd_data = bank_word(read_dwell_pipe[BANK_READ_LATENCY-1], read_index_pipe[BANK_READ_LATENCY-1],
                              int'(read_addr_pipe[BANK_READ_LATENCY-1]));
    end
  end

  // every snapshot reaches its tiles shifted, with its slot in the cell tag
  always @(posedge clk) begin
    if (!reset && ctl_frame && ctl_snap_valid) begin
      int index;
      int address;
      int dwell;
      int shift;
      logic [15:0] part;
      if (issued_addr.size() == 0) begin
        $display("ERROR cycle %0d: snapshot without a buffer read", cycle);
        errors++;
      end else begin
        dwell = issued_dwell.pop_front();
        index = issued_index.pop_front();
        address = issued_addr.pop_front();
        shift = dwell_shift[dwell];
        frame_cell = address % RANGE_CELLS;
        frame_dwell = dwell;
        snapshots++;
        if (ctl_snap_cell != 5'(frame_cell) || ctl_snap_slot != 2'((frame_cell + 2 * index) % 4)) begin
          $display("ERROR cycle %0d: cell %0d of bank %0d sent as cell %0d slot %0d", cycle, frame_cell,
                   index, ctl_snap_cell, ctl_snap_slot);
          errors++;
        end
        for (int tile = 0; tile < TILES; tile++) begin
          for (int half = 0; half < 2; half++) begin
            for (int part_index = 0; part_index < 2; part_index++) begin
              part = sample(dwell, index, address, half == 0 ? tile : CHANNELS - 1 - tile,
                            part_index);
              part = $signed(part) >>> shift;
              if (snap_data[tile][32 * half + 16 * part_index +: 16] != part) begin
                $display("ERROR cycle %0d: tile %0d half %0d part %0d is %h, expected %h", cycle, tile,
                         half, part_index, snap_data[tile][32 * half + 16 * part_index +: 16], part);
                errors++;
              end
            end
          end
        end
      end
    end
  end

  // result packets
  always @(posedge clk) begin
    res_word_ready <= ($urandom_range(99) < ready_percent);
    if (reset) begin
      res_word_ready <= 1'b0;
    end
  end

  // cell of the next packet
  task automatic next_packet();
    do begin
      expect_cell++;
      if (expect_cell == RANGE_CELLS) begin
        expect_cell = 0;
        expect_dwell++;
      end
    end while (expect_dwell < DWELLS && !dwell_mask[expect_dwell][expect_cell]);
  endtask

  initial begin
    expect_cell = -1;
    next_packet();
  end

  // norm exponent and scaled parts, as the model computes them
  function automatic int part_length(input logic [15:0] part);
    int magnitude;
    int bits;
    magnitude = $signed(part) < 0 ? -$signed(part) : $signed(part);
    bits = 0;
    while (magnitude > 0) begin
      bits++;
      magnitude = magnitude >> 1;
    end
    return bits;
  endfunction

  function automatic int cell_exponent(input int dwell, input int range_cell);
    longint total;
    logic [31:0] entry;
    int exponent;
    total = 0;
    for (int row = 0; row < CHANNELS; row++) begin
      for (int column = row; column < CHANNELS; column++) begin
        entry = r_entry(dwell, range_cell, row, column);
        for (int part = 0; part < 2; part++) begin
          if (entry[16 * part +: 16] != 0) begin
            total += longint'(1) << (2 * part_length(entry[16 * part +: 16]));
          end
        end
      end
    end
    if (total == 0) begin
      return 0;
    end
    exponent = -13;
    while (total > (longint'(1) << (29 + 2 * exponent))) begin
      exponent++;
    end
    return exponent;
  endfunction

  function automatic logic [15:0] scale_part(input logic [15:0] part, input int exponent);
    int value;
    value = $signed(part);
    if (exponent > 0) begin
      return 16'((value + (1 << (exponent - 1))) >>> exponent);
    end
    return 16'(value <<< (-exponent));
  endfunction

  function automatic logic [31:0] scaled_entry(input logic [31:0] entry, input int exponent);
    return {scale_part(entry[31:16], exponent), scale_part(entry[15:0], exponent)};
  endfunction

  function automatic logic [19:0] magnitude(input logic [31:0] entry);
    return 20'(entry[14:0]) + 20'(entry[30:16]);
  endfunction

  function automatic logic [31:0] singular_value(input int dwell, input int range_cell, input int index);
    int exponent;
    int shift;
    logic [31:0] value;
    exponent = cell_exponent(dwell, range_cell);
    value = 32'(magnitude(scaled_entry(r_entry(dwell, range_cell, index, index), exponent)));
    shift = exponent + 4;
    if (shift >= 0) begin
      return value << shift;
    end
    return (value + (32'd1 << (-shift - 1))) >> (-shift);
  endfunction

  // vector store stand-in: step and drain handshakes, V words with gaps
  always @(posedge clk) begin
    if (reset) begin
      vstore_step_ready <= 1'b0;
      vstore_drain_ready <= 1'b1;
      vstore_result_valid <= 1'b0;
      vstore_result_last <= 1'b0;
      vector_word = 0;
      drains = 0;
    end else begin
      vstore_step_ready <= ($urandom_range(3) != 0);
      if (vstore_drain_valid) begin
        if (!vstore_drain_ready) begin
          $display("ERROR cycle %0d: drain while the store is busy", cycle);
          errors++;
        end
        if (vstore_drain_half != solve_half) begin
          $display("ERROR cycle %0d: drain of half %0d after a solve in half %0d", cycle,
                   vstore_drain_half, solve_half);
          errors++;
        end
        vstore_drain_ready <= 1'b0;
        drain_half = vstore_drain_half;
        drains++;
        vector_word = 0;
      end
      if (vstore_result_valid && vstore_result_ready) begin
        vstore_result_valid <= 1'b0;
        if (vstore_result_last) begin
          vstore_drain_ready <= 1'b1;
        end
      end
      if (!vstore_drain_ready && vector_word < 128 && (!vstore_result_valid || vstore_result_ready)
          && $urandom_range(3) != 0) begin
        vstore_result_valid <= 1'b1;
        vstore_result_data <= {31'd0, drain_half, 16'(drains), 16'(vector_word)};
        vstore_result_last <= (vector_word == 127);
        vectors.push_back({31'd0, drain_half, 16'(drains), 16'(vector_word)});
        vector_word++;
      end
    end
  end

  // Jacobi commands to the tiles and steps to the store
  always @(posedge clk) begin
    if (reset) begin
      steps = 0;
      solves = 0;
      last_step_cycle = -1000;
      solve_half = 1'b1;
      final_seen = 1'b0;
    end else begin
      if (ctl_command[15:14] != 2'd0 && ctl_mode != 2'd2) begin
        $display("ERROR cycle %0d: command %h outside Jacobi mode", cycle, ctl_command);
        errors++;
      end
      if (ctl_command[15:14] == 2'd1) begin
        if (steps == 0) begin
          solve_half = ~solve_half;
          final_seen = 1'b0;
          for (int tile = 0; tile < TILES; tile++) begin
            for (int entry = 0; entry < CELLS_PER_TILE; entry++) begin
              check_loaded(tile, entry);
            end
          end
        end
        if (ctl_command[11:8] != 4'(steps % 16) || ctl_command[13:12] != 2'd0
            || cycle - last_step_cycle < STEP_CYCLES || !vstore_step_valid
            || vstore_step_first != (steps == 0) || vstore_step_odd != steps[0]
            || vstore_step_half != solve_half) begin
          $display("ERROR cycle %0d: step %0d command %h (previous at %0d) store %b%b%b%b", cycle, steps,
                   ctl_command, last_step_cycle, vstore_step_valid, vstore_step_first, vstore_step_odd,
                   vstore_step_half);
          errors++;
        end
        last_step_cycle = cycle;
        steps++;
      end else if (vstore_step_valid) begin
        $display("ERROR cycle %0d: store step without a tile step", cycle);
        errors++;
      end
      if (ctl_command[15:14] == 2'd2) begin
        if (steps != STEPS || cycle - last_step_cycle < STEP_CYCLES) begin
          $display("ERROR cycle %0d: final command after %0d steps", cycle, steps);
          errors++;
        end
        steps = 0;
        solves++;
        final_seen = 1'b1;
      end
    end
  end

  task automatic check_loaded(input int tile, input int entry);
    logic [31:0] held;
    logic [31:0] expected;
    int row;
    int column;
    if (entry <= tile) begin
      row = entry;
      column = tile;
    end else begin
      row = entry - tile - 1;
      column = CHANNELS - 1 - tile;
    end
    case (tile)
      0: held = g_tile[0].u_model.slots[0][entry];
      1: held = g_tile[1].u_model.slots[0][entry];
      2: held = g_tile[2].u_model.slots[0][entry];
      3: held = g_tile[3].u_model.slots[0][entry];
      4: held = g_tile[4].u_model.slots[0][entry];
      5: held = g_tile[5].u_model.slots[0][entry];
      6: held = g_tile[6].u_model.slots[0][entry];
      default: held = g_tile[7].u_model.slots[0][entry];
    endcase
    expected = scaled_entry(r_entry(expect_dwell, expect_cell_solved, row, column),
                            cell_exponent(expect_dwell, expect_cell_solved));
    if (held !== expected) begin
      $display("ERROR cycle %0d: tile %0d entry %0d loaded %h, expected %h", cycle, tile, entry, held,
               expected);
      errors++;
    end
  endtask

  // cell of the solve in progress, from the norm command on the park bus
  always @(posedge clk) begin
    if (!reset && park_command_valid && park_command[31:29] == 3'd3) begin
      expect_cell_solved = park_command[9:5];
    end
  end

  always @(posedge clk) begin
    logic [63:0] expected;
    int packet_words;
    if (!reset && res_word_valid && res_word_ready) begin
      words++;
      packet_words = dwell_readout[expect_dwell] ? 69 : 137;
      if (expect_word == 0) begin
        expected = {27'd0, 3'(dwell_shift[expect_dwell]), dwell_readout[expect_dwell], 1'b0, 27'd0,
                    5'(expect_cell)};
        if (!dwell_readout[expect_dwell]) begin
          expected[44:40] = 5'(cell_exponent(expect_dwell, expect_cell));
          if (loud && cell_exponent(expect_dwell, expect_cell) != 5) begin
            $display("ERROR: cell %0d has exponent %0d under +loud, not 5", expect_cell,
                     cell_exponent(expect_dwell, expect_cell));
            errors++;
          end
          if (quiet && cell_exponent(expect_dwell, expect_cell) != (expect_cell % 2 == 0 ? -13 : -12)) begin
            $display("ERROR: cell %0d has exponent %0d under +quiet", expect_cell,
                     cell_exponent(expect_dwell, expect_cell));
            errors++;
          end
        end
      end else if (dwell_readout[expect_dwell]) begin
        expected = packet_word(expect_dwell, expect_cell, expect_word - 1);
      end else if (expect_word <= 8) begin
        expected = {singular_value(expect_dwell, expect_cell, 2 * expect_word - 1),
                    singular_value(expect_dwell, expect_cell, 2 * expect_word - 2)};
      end else if (vectors.size() == 0) begin
        expected = 'x;
      end else begin
        expected = vectors.pop_front();
      end
      if (res_word_data !== expected || res_word_last !== (expect_word == packet_words - 1)) begin
        $display("ERROR cycle %0d: dwell %0d cell %0d word %0d is %h last %b, expected %h", cycle,
                 expect_dwell, expect_cell, expect_word, res_word_data, res_word_last, expected);
        errors++;
      end
      expect_word++;
      if (expect_word == packet_words) begin
        expect_word = 0;
        next_packet();
      end
    end
  end

  initial begin
    int total_checks;
    int total_errors;
    wait (expect_dwell == DWELLS || cycle == 200000);
    repeat (20) @(posedge clk);
    total_checks = 0;
    total_errors = errors;
    for (int tile = 0; tile < TILES; tile++) begin
      total_checks += tile_checks[tile];
      total_errors += tile_errors[tile];
    end
    if (expect_dwell != DWELLS) begin
      $display("ERROR: results stopped at dwell %0d cell %0d word %0d", expect_dwell, expect_cell, expect_word);
      total_errors++;
    end
    $display("snapshots %0d, engine reads checked %0d, solves %0d, result words %0d", snapshots,
             total_checks, solves, words);
    if (solves != 4) begin
      $display("ERROR: %0d solves", solves);
      total_errors++;
    end
    for (int bank = 1; bank < dwell_banks[0]; bank++) begin
      $display("FIGURE bank_%0d_cycles %0d", bank, bank_start[0][bank] - bank_start[0][bank-1]);
      if (bank_start[0][bank] - bank_start[0][bank-1] != SNAPSHOTS_PER_BANK * FRAME && refill_delay == 0) begin
        $display("ERROR: bank %0d took %0d cycles", bank, bank_start[0][bank] - bank_start[0][bank-1]);
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL %0d errors", total_errors);
    end
    $finish;
  end

endmodule
