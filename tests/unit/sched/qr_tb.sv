module qr_tb;
  import sse_pkg::*;
  import sse_timing_pkg::*;

  localparam int DWELLS = 2;
  localparam int BANK_READ_LATENCY = 3;

  // dwell 0 has three banks, so cells move across both kinds of bank change
  int dwell_banks [DWELLS] = '{3, 1};
  int dwell_shift [DWELLS] = '{0, 3};
  logic [29:0] dwell_mask [DWELLS] = '{30'h3fff_ffff, 30'h2000_c001};

  logic clk = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;
  int refill_delay = 0;
  int ready_percent = 100;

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
  logic res_word_valid;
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

  function automatic logic [31:0] entry_value(input int range_cell, input int count, input int tile,
                                              input int entry);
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
                                      3'(dwell_shift[next_dwell]), 1'b1, dwell_mask[next_dwell]};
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
    .vstore_step_ready(1'b1),
    .vstore_drain_valid(vstore_drain_valid),
    .vstore_drain_half(vstore_drain_half),
    .vstore_drain_ready(1'b1),
    .vstore_result_valid(1'b0),
    .vstore_result_data(64'd0),
    .vstore_result_last(1'b0),
    .vstore_result_ready(vstore_result_ready),
    .res_word_valid(res_word_valid),
    .res_word_data(res_word_data),
    .res_word_last(res_word_last),
    .res_word_ready(res_word_ready)
  );

  assign tile_status = '0;

  // the park controllers run on a root gate, as in the top
  logic park_clock;

  sse_clock_gate u_park_gate (
    .clk(clk),
    .enable(park_clock_enable | reset),
    .test_enable(1'b0),
    .gated_clock(park_clock)
  );

  // a tile must be clocked from a park request until its answer, and from a
  // snapshot until nothing of it is left in flight
  int tile_busy_until = -1;
  int gate_errors = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (park_wr_en != '0 || park_rd_en != '0) begin
        if (tile_busy_until < cycle + 4) begin
          tile_busy_until = cycle + 4;
        end
      end
      if (ctl_frame && ctl_snap_valid) begin
        if (tile_busy_until < cycle + (15 * ROW_PERIOD + 1) * FRAME + 22) begin
          tile_busy_until = cycle + (15 * ROW_PERIOD + 1) * FRAME + 22;
        end
      end
      if (cycle <= tile_busy_until && tile_clock_enable != '1) begin
        gate_errors++;
        if (gate_errors < 5) begin
          $display("ERROR cycle %0d: tile clock closed with work in flight", cycle);
        end
      end
    end
  end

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
    .clk(park_clock),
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
      .clk(park_clock),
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

  // result packets
  always @(posedge clk) begin
    res_word_ready <= ($urandom_range(99) < ready_percent);
    if (reset) begin
      res_word_ready <= 1'b0;
    end
  end

  always @(posedge clk) begin
    logic [63:0] expected;
    if (!reset && res_word_valid && res_word_ready) begin
      words++;
      if (expect_word == 0) begin
        expected = {27'd0, 3'(dwell_shift[expect_dwell]), 1'b1, 1'b0, 27'd0, 5'(expect_cell)};
      end else begin
        expected = packet_word(expect_dwell, expect_cell, expect_word - 1);
      end
      if (res_word_data !== expected || res_word_last !== (expect_word == 68)) begin
        $display("ERROR cycle %0d: dwell %0d cell %0d word %0d is %h last %b, expected %h", cycle,
                 expect_dwell, expect_cell, expect_word, res_word_data, res_word_last, expected);
        errors++;
      end
      expect_word++;
      if (expect_word == 69) begin
        expect_word = 0;
        next_packet();
      end
    end
  end

  initial begin
    int total_checks;
    int total_errors;
    wait (expect_dwell == DWELLS || cycle == 40000);
    repeat (20) @(posedge clk);
    total_checks = 0;
    total_errors = errors + gate_errors;
    for (int tile = 0; tile < TILES; tile++) begin
      total_checks += tile_checks[tile];
      total_errors += tile_errors[tile];
    end
    if (expect_dwell != DWELLS) begin
      $display("ERROR: results stopped at dwell %0d cell %0d word %0d", expect_dwell, expect_cell, expect_word);
      total_errors++;
    end
    $display("snapshots %0d, engine reads checked %0d, result words %0d", snapshots, total_checks, words);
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
