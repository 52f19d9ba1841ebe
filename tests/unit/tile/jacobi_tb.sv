`timescale 1ns / 1ps

module jacobi_tb;

  import sse_pkg::*;
  import sse_timing_pkg::*;

  parameter int ENGINES = sse_timing_pkg::TILE_ENGINES;

  localparam int MAX_STEPS = 64;
  localparam int SOLVE_SLOT = 2;
  localparam int STEP_CYCLES = jacobi_step_cycles(ENGINES);

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [31:0] solve_table [(MAX_STEPS + 1) * 256];
  logic [31:0] magnitude_table [16];
  int          step_count;
  string       folder;
  int          errors = 0;
  int          compared = 0;
  int          command_cycle = -1000;
  int          command_step = 0;
  int          words_seen = 0;
  int          words_expected = 0;
  int          sends_seen = 0;
  int          sends_expected = 0;

  logic                                     ctl_reset;
  logic [1:0]                               ctl_mode;
  logic [15:0]                              ctl_command;
  logic [TILES-1:0][1:0]                    ctl_status;
  logic [TILES-1:0][BCAST_W-1:0]            tile_word;
  logic [TILES-1:0]                         tile_valid;
  logic [BCAST_LANES-1:0][BCAST_W-1:0]      lane_word;
  logic [BCAST_LANES-1:0]                   lane_valid;
  logic [TILES-1:0][63:0]                   xchg_out_data;
  logic [TILES-1:0]                         xchg_out_valid;
  logic [TILES-1:0][63:0]                   xchg_in_left;
  logic [TILES-1:0][63:0]                   xchg_in_right;
  logic [1:0]                               park_wr_en [TILES];
  logic [1:0][PARK_ADDR_W-1:0]              park_wr_addr [TILES];
  logic [63:0]                              park_wr_data [TILES];
  logic [1:0]                               park_rd_en [TILES];
  logic [1:0][PARK_ADDR_W-1:0]              park_rd_addr [TILES];
  logic [63:0]                              park_rd_data [TILES];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    sse_tile #(
      .TILE_ENGINES(ENGINES)
    ) dut (
      .clk(clk),
      .ctl_reset(ctl_reset),
      .tile_id(3'(tile)),
      .ctl_frame(1'b0),
      .ctl_mode(ctl_mode),
      .ctl_snap_valid(1'b0),
      .ctl_snap_slot('0),
      .ctl_command(ctl_command),
      .snap_data('0),
      .ctl_status(ctl_status[tile]),
      .bcast_out_word(tile_word[tile]),
      .bcast_out_valid(tile_valid[tile]),
      .bcast_in_word(lane_word),
      .bcast_in_valid(lane_valid),
      .park_wr_en(park_wr_en[tile]),
      .park_wr_addr(park_wr_addr[tile]),
      .park_wr_data(park_wr_data[tile]),
      .park_rd_en(park_rd_en[tile]),
      .park_rd_addr(park_rd_addr[tile]),
      .park_rd_data(park_rd_data[tile]),
      .xchg_out_data(xchg_out_data[tile]),
      .xchg_out_valid(xchg_out_valid[tile]),
      .xchg_in_left(xchg_in_left[tile]),
      .xchg_in_right(xchg_in_right[tile]),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in('0),
      .scan_out()
    );
  end

  sse_bcast spine (
    .clk(clk),
    .reset(ctl_reset),
    .test_enable(1'b0),
    .tile_word(tile_word),
    .tile_valid(tile_valid),
    .lane_word(lane_word),
    .lane_valid(lane_valid),
    .xchg_out_data(xchg_out_data),
    .xchg_out_valid(xchg_out_valid),
    .xchg_in_left(xchg_in_left),
    .xchg_in_right(xchg_in_right)
  );

  // lane sharing and unknown control outputs
  always @(negedge clk) begin
    for (int lane = 0; lane < BCAST_LANES; lane++) begin
      if (!ctl_reset && tile_valid[2*lane] && tile_valid[2*lane+1]) begin
        errors++;
        $error("tiles %0d and %0d send on lane %0d in cycle %0d", 2*lane, 2*lane+1, lane, cycle);
      end
    end
    if (!ctl_reset && cycle > 10 && $isunknown({tile_valid, ctl_status, xchg_out_valid})) begin
      errors++;
      $error("unknown control output in cycle %0d", cycle);
    end
  end

  // port timing of the words and the exchange
  always @(negedge clk) begin
    if (!ctl_reset) begin
      for (int tile = 0; tile < TILES; tile++) begin
        int offset;
        int delay;
        bit paired;
        bit exchanging;
        offset = cycle - command_cycle;
        delay = emit_delay(tile, ENGINES);
        paired = !(tile == 0 && command_step % 2 == 1);
        exchanging = paired && !(tile == TILES - 1 && command_step % 2 == 1);
        if (tile_valid[tile]) begin
          words_seen++;
          if (!paired || (offset != 52 + delay && offset != 53 + delay)) begin
            errors++;
            $error("tile %0d sends a word %0d cycles after the command", tile, offset);
          end
        end
        if (xchg_out_valid[tile]) begin
          sends_seen++;
          if (!exchanging || (offset != 16 && (offset < 4 + jacobi_send_start(ENGINES)
                                               || offset > 12 + jacobi_send_start(ENGINES)))) begin
            errors++;
            $error("tile %0d exchanges %0d cycles after the command", tile, offset);
          end
        end
      end
    end
  end

  // factor element held by an entry of a tile
  function automatic int element(input int tile, input int entry);
    if (entry <= tile) begin
      return entry * CHANNELS + tile;
    end
    return (entry - tile - 1) * CHANNELS + (CHANNELS - 1 - tile);
  endfunction

  task automatic park_idle();
    for (int tile = 0; tile < TILES; tile++) begin
      park_wr_en[tile] = '0;
      park_rd_en[tile] = '0;
      park_wr_addr[tile] = '0;
      park_rd_addr[tile] = '0;
      park_wr_data[tile] = '0;
    end
  endtask

  task automatic load(input int step);
    for (int entry = 0; entry < CELLS_PER_TILE; entry += 2) begin
      @(negedge clk);
      park_idle();
      for (int tile = 0; tile < TILES; tile++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (entry + lane < CELLS_PER_TILE) begin
            park_wr_en[tile][lane] = 1'b1;
            park_wr_addr[tile][lane] = {2'(SOLVE_SLOT), 5'(entry + lane)};
            park_wr_data[tile][32*lane +: 32] = solve_table[step * 256 + element(tile, entry + lane)];
          end
        end
      end
    end
    @(negedge clk);
    park_idle();
  endtask

  // read every entry of every tile and hold it to the model after a step
  task automatic check(input int step);
    for (int entry = 0; entry < CELLS_PER_TILE; entry += 2) begin
      @(negedge clk);
      park_idle();
      for (int tile = 0; tile < TILES; tile++) begin
        for (int lane = 0; lane < 2; lane++) begin
          park_rd_en[tile][lane] = entry + lane < CELLS_PER_TILE;
          park_rd_addr[tile][lane] = {2'(SOLVE_SLOT), 5'(entry + lane)};
        end
      end
      @(negedge clk);
      park_idle();
      repeat (PARK_RD_LATENCY - 1) @(negedge clk);
      for (int tile = 0; tile < TILES; tile++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (entry + lane < CELLS_PER_TILE) begin
            logic [31:0] model;
            model = solve_table[step * 256 + element(tile, entry + lane)];
            compared++;
            if (park_rd_data[tile][32*lane +: 32] !== model) begin
              errors++;
              $error("step %0d tile %0d entry %0d (element %0d): %08x, model %08x", step, tile,
                     entry + lane, element(tile, entry + lane), park_rd_data[tile][32*lane +: 32], model);
            end
          end
        end
      end
    end
  endtask

  task automatic command(input logic [1:0] kind, input int step);
    @(negedge clk);
    ctl_command = {kind, 2'(SOLVE_SLOT), 4'(step % 16), 8'd0};
    command_cycle = cycle;
    command_step = step;
    if (kind == COMMAND_STEP) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (!(tile == 0 && step % 2 == 1)) begin
          words_expected += 2;
          if (!(tile == TILES - 1 && step % 2 == 1)) begin
            sends_expected += 10;
          end
        end
      end
    end
    @(negedge clk);
    ctl_command = '0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    begin
      int handle;
      handle = $fopen({folder, "/steps.count"}, "r");
      if (handle == 0) begin
        $fatal(1, "no vectors in %s", folder);
      end
      void'($fscanf(handle, "%d", step_count));
      $fclose(handle);
    end
    $readmemh({folder, "/solve.hex"}, solve_table);
    $readmemh({folder, "/magnitudes.hex"}, magnitude_table);

    ctl_reset = 1'b1;
    ctl_mode = 2'd2;
    ctl_command = '0;
    park_idle();
    repeat (8) @(negedge clk);
    ctl_reset = 1'b0;
    repeat (4) @(negedge clk);

    load(0);
    check(0);
    for (int step = 0; step < step_count; step++) begin
      int start;
      command(COMMAND_STEP, step);
      start = cycle;
      wait (cycle == start + STEP_CYCLES);
      check(step + 1);
    end

    command(COMMAND_FINAL, 0);
    repeat (20) @(negedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      park_rd_en[tile] = 2'b11;
      park_rd_addr[tile][0] = {2'(SOLVE_SLOT), 5'd17};
      park_rd_addr[tile][1] = {2'(SOLVE_SLOT), 5'd18};
    end
    @(negedge clk);
    park_idle();
    repeat (PARK_RD_LATENCY - 1) @(negedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int row;
        row = (lane == 0) ? tile : CHANNELS - 1 - tile;
        compared++;
        if (park_rd_data[tile][32*lane +: 32] !== magnitude_table[row]) begin
          errors++;
          $error("magnitude of row %0d: %08x, model %08x", row, park_rd_data[tile][32*lane +: 32],
                 magnitude_table[row]);
        end
      end
    end

    if (words_seen != words_expected || sends_seen != sends_expected) begin
      errors++;
      $error("%0d words and %0d exchange cycles, %0d and %0d expected", words_seen, sends_seen,
             words_expected, sends_expected);
    end
    $display("FIGURE jacobi_step_cycles %0d", STEP_CYCLES);
    $display("%0d engines: %0d Jacobi steps, %0d values compared", ENGINES, step_count, compared);
    if (errors == 0) begin
      $display("JACOBI BENCH PASS");
    end else begin
      $display("JACOBI BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $display("JACOBI BENCH FAIL (watchdog)");
    $fatal(1);
  end

endmodule
