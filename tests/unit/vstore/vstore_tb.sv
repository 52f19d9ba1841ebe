`timescale 1ns / 1ps

module vstore_tb;

  import sse_pkg::*;
  import sse_timing_pkg::*;

  localparam int STEPS = 128;
  localparam int WORDS = 128;
  localparam int PAIRS = CHANNELS - 1;
  localparam int CELLS = 2;
  localparam int PLAN = 1024;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        reset;
  logic        test_enable;
  logic        busy;
  logic        step_valid;
  logic        step_first;
  logic        step_half;
  logic        step_odd;
  logic        step_ready;
  logic        drain_valid;
  logic        drain_half;
  logic        drain_ready;
  logic [BCAST_LANES-1:0][BCAST_W-1:0] lane_word;
  logic [BCAST_LANES-1:0]              lane_valid;
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_last;
  logic        result_ready;
  logic        saturation;

  sse_vstore dut (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .busy(busy),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_half(step_half),
    .step_odd(step_odd),
    .step_ready(step_ready),
    .drain_valid(drain_valid),
    .drain_half(drain_half),
    .drain_ready(drain_ready),
    .lane_word(lane_word),
    .lane_valid(lane_valid),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_last(result_last),
    .result_ready(result_ready),
    .saturation(saturation)
  );

  // model vectors
  logic [DIR_W-1:0] right_a [STEPS * PAIRS];
  logic [DIR_W-1:0] right_b [STEPS * PAIRS];
  logic [63:0]      v_a [(STEPS + 1) * WORDS];
  logic [63:0]      v_b [(STEPS + 1) * WORDS];
  string            folder;
  string            test;
  int               seed = 1;
  int               ready_percent = 60;
  int               step_spacing = jacobi_step_cycles(TILE_ENGINES);
  int               step_jitter = 0;
  int               step_gap = 0;
  int               errors = 0;
  int               checked_steps = 0;
  int               checked_words = 0;

  function automatic logic [DIR_W-1:0] right_of(input int cell_number, input int index);
    return cell_number == 0 ? right_a[index] : right_b[index];
  endfunction

  function automatic logic [63:0] v_of(input int cell_number, input int index);
    return cell_number == 0 ? v_a[index] : v_b[index];
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 20) begin
      $display("TEST FAIL");
      $finish;
    end
  endtask

  // words that the tiles put on the lanes, by cycle
  logic [BCAST_W-1:0] plan_word [BCAST_LANES][PLAN];
  logic               plan_valid [BCAST_LANES][PLAN];

  function automatic int sender(input int pair, input bit odd);
    if (odd && pair == 7) begin
      return 7;
    end
    return pair < 7 ? pair + 1 : 14 - pair;
  endfunction

  task automatic plan_put(input int at, input int lane, input logic [BCAST_W-1:0] word);
    if (plan_valid[lane][at % PLAN]) begin
      fail($sformatf("bench lane plan collision on lane %0d", lane));
    end
    plan_valid[lane][at % PLAN] = 1'b1;
    plan_word[lane][at % PLAN] = word;
  endtask

  task automatic plan_step(input int at, input int cell_number, input int count);
    bit odd;
    int tile;
    int lane;
    int delay;
    logic [DIR_W-1:0] right;
    odd = count % 2 == 1;
    for (int pair = (odd ? 1 : 0); pair < PAIRS; pair += 2) begin
      tile = sender(pair, odd);
      lane = tile / 2;
      delay = emit_delay(tile, TILE_ENGINES);
      right = right_of(cell_number, count * PAIRS + pair);
      plan_put(at + 53 + delay, lane, {KIND_LEFT, 4'(pair), DIR_W'($urandom)});
      plan_put(at + 54 + delay, lane, {KIND_RIGHT, 4'(pair), right});
    end
  endtask

  task automatic plan_clear();
    for (int lane = 0; lane < BCAST_LANES; lane++) begin
      for (int slot = 0; slot < PLAN; slot++) begin
        plan_valid[lane][slot] = 1'b0;
      end
    end
  endtask

  // Lanes carry the planned words and, in between, QR words and idle
  // garbage that the store must ignore.
  always @(posedge clk) begin
    #0.2;
    for (int lane = 0; lane < BCAST_LANES; lane++) begin
      if (plan_valid[lane][cycle % PLAN]) begin
        lane_valid[lane] = 1'b1;
        lane_word[lane] = plan_word[lane][cycle % PLAN];
        plan_valid[lane][cycle % PLAN] = 1'b0;
      end else if ($urandom_range(99) < 30) begin
        lane_valid[lane] = 1'b1;
        lane_word[lane] = {KIND_QR, 4'($urandom), DIR_W'($urandom)};
      end else begin
        lane_valid[lane] = 1'b0;
        lane_word[lane] = {KIND_RIGHT, 4'($urandom_range(14)), DIR_W'($urandom)};
      end
    end
    result_ready = $urandom_range(99) < ready_percent;
  end

  // steps and drains in the order the store must finish them
  int step_cell [$];
  int step_count [$];
  int step_half_queue [$];
  int drain_cell [$];
  int drain_word = 0;
  int solve_begin [CELLS];
  int solve_end [CELLS];
  int drain_begin = 0;
  int drain_end = 0;
  int last_step_command = 0;
  int check_at = -1;
  int check_cell;
  int check_count;
  int check_half;

  // V in the macros after every step; monitors sample on the falling edge
  always @(negedge clk) begin
    if (!reset && dut.u_rotate.step_written) begin
      if (step_cell.size() == 0) begin
        fail("a step was written that was never commanded");
      end else begin
        check_cell = step_cell.pop_front();
        check_count = step_count.pop_front();
        check_half = step_half_queue.pop_front();
        check_at = cycle + 2;
        solve_end[check_cell] = cycle;
      end
    end
  end

  always @(negedge clk) begin
    logic [63:0] stored;
    logic [63:0] expected;
    if (cycle == check_at && !reset) begin
      for (int word = 0; word < WORDS; word++) begin
        if (word < 64) begin
          stored = dut.u_sram0.u_macro.memory[64 * check_half + word];
        end else begin
          stored = dut.u_sram1.u_macro.memory[64 * check_half + word - 64];
        end
        expected = v_of(check_cell, (check_count + 1) * WORDS + word);
        if (stored !== expected) begin
          fail($sformatf("cell %0d step %0d V word %0d is %h, model %h", check_cell, check_count,
                         word, stored, expected));
        end
      end
      checked_steps++;
    end
  end

  // result stream
  logic        stalled = 1'b0;
  logic [63:0] stalled_data;
  logic        stalled_last;

  always @(negedge clk) begin
    if (reset) begin
      stalled = 1'b0;
    end else begin
      if (stalled && (!result_valid || result_data !== stalled_data || result_last !== stalled_last)) begin
        fail("result word changed or dropped while stalled");
      end
      stalled = result_valid && !result_ready;
      stalled_data = result_data;
      stalled_last = result_last;
      if (result_valid && result_ready) begin
        if (drain_cell.size() == 0) begin
          fail("result word without a drain");
        end else begin
          if (result_data !== v_of(drain_cell[0], STEPS * WORDS + drain_word)) begin
            fail($sformatf("cell %0d result word %0d is %h, model %h", drain_cell[0], drain_word,
                           result_data, v_of(drain_cell[0], STEPS * WORDS + drain_word)));
          end
          if (result_last !== (drain_word == WORDS - 1)) begin
            fail($sformatf("result_last is %b on word %0d", result_last, drain_word));
          end
          if (drain_word == 0) begin
            drain_begin = cycle;
          end
          checked_words++;
          drain_word++;
          if (drain_word == WORDS) begin
            drain_word = 0;
            drain_end = cycle;
            void'(drain_cell.pop_front());
          end
        end
      end
    end
  end

  // nothing may leave or be accepted once a reset has been seen
  logic reset_seen = 1'b0;

  always @(negedge clk) begin
    if (reset_seen && reset && (result_valid || step_ready || drain_ready)) begin
      fail("a handshake output is high during reset");
    end
  end

  always @(posedge clk) begin
    reset_seen <= reset;
  end

  logic reset_done = 1'b0;

  always @(negedge clk) begin
    reset_done = reset_done | reset_seen;
    if (reset_done && $isunknown({busy, step_ready, drain_ready, result_valid, saturation})) begin
      fail("a control output is unknown after the reset");
    end
    if (reset_done && result_valid && $isunknown({result_last, result_data})) begin
      fail("a result word is unknown");
    end
  end

  always @(negedge clk) begin
    if (saturation) begin
      fail("a V rotation saturated");
    end
  end

  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      fail("watchdog");
      $display("TEST FAIL");
      $finish;
    end
  end

  // scheduler
  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  task automatic command_step(input int cell_number, input int half, input int count);
    while (!step_ready || cycle - last_step_command < step_spacing + step_gap) begin
      next_cycle();
    end
    step_valid = 1'b1;
    step_first = count == 0;
    step_half = 1'(half);
    step_odd = 1'(count % 2);
    last_step_command = cycle;
    step_gap = $urandom_range(step_jitter);
    if (count == 0) begin
      solve_begin[cell_number] = cycle;
    end
    step_cell.push_back(cell_number);
    step_count.push_back(count);
    step_half_queue.push_back(half);
    plan_step(cycle, cell_number, count);
    next_cycle();
    step_valid = 1'b0;
  endtask

  task automatic run_solve(input int cell_number, input int half, input int steps);
    for (int count = 0; count < steps; count++) begin
      command_step(cell_number, half, count);
    end
  endtask

  task automatic command_drain(input int cell_number, input int half);
    while (!drain_ready) begin
      next_cycle();
    end
    drain_valid = 1'b1;
    drain_half = 1'(half);
    drain_cell.push_back(cell_number);
    next_cycle();
    drain_valid = 1'b0;
  endtask

  task automatic wait_idle();
    while (step_cell.size() != 0 || drain_cell.size() != 0 || busy) begin
      next_cycle();
    end
  endtask

  task automatic apply_reset(input int cycles);
    reset = 1'b1;
    plan_clear();
    step_cell.delete();
    step_count.delete();
    step_half_queue.delete();
    drain_cell.delete();
    drain_word = 0;
    repeat (cycles) begin
      next_cycle();
    end
    reset = 1'b0;
  endtask

  // the first command after a reset goes in as soon as the store is ready
  task automatic check_ready_after_reset();
    int released;
    released = cycle;
    while (!step_ready || !drain_ready) begin
      next_cycle();
    end
    if (cycle - released > 1) begin
      fail($sformatf("ready %0d cycles after the reset", cycle - released));
    end
  endtask

  task automatic print_figures(input string name, input int cell_number);
    $display("FIGURE vstore_%s_cycles_per_step %0.2f", name,
             real'(solve_end[cell_number] - solve_begin[cell_number]) / STEPS);
  endtask

  // the macros must be disabled while the store is idle
  task automatic check_quiet();
    repeat (40) begin
      next_cycle();
      if (busy || dut.u_sram0.chip_enable || dut.u_sram1.chip_enable) begin
        fail("the store is not idle");
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "main";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("spacing=%d", step_spacing));
    void'($value$plusargs("jitter=%d", step_jitter));
    void'($urandom(seed));
    $readmemh({folder, "/cell_a_right.hex"}, right_a);
    $readmemh({folder, "/cell_a_v.hex"}, v_a);
    $readmemh({folder, "/cell_b_right.hex"}, right_b);
    $readmemh({folder, "/cell_b_v.hex"}, v_b);
    // both files start with the identity and step 0 has a word for pair 14
    if (v_a[0] !== 64'h4000 || v_b[0] !== 64'h4000 || right_a[PAIRS - 1] == '0 || right_b[PAIRS - 1] == '0
        || $isunknown(v_a[(STEPS + 1) * WORDS - 1]) || $isunknown(v_b[(STEPS + 1) * WORDS - 1])) begin
      $display("ERROR: vectors in %s are missing or short", folder);
      $display("TEST FAIL");
      $finish;
    end

    plan_clear();
    test_enable = 1'b0;
    step_valid = 1'b0;
    step_first = 1'b0;
    step_half = 1'b0;
    step_odd = 1'b0;
    drain_valid = 1'b0;
    drain_half = 1'b0;
    result_ready = 1'b0;
    lane_valid = '0;
    lane_word = '0;
    reset = 1'b1;
    repeat (5) begin
      next_cycle();
    end
    reset = 1'b0;
    check_ready_after_reset();

    if (test == "main") begin
      // cell_number 0 alone, then cell_number 1 while cell_number 0 is sent, then cell_number 1 sent alone
      run_solve(0, 0, STEPS);
      fork
        command_drain(0, 0);
        run_solve(1, 1, STEPS);
      join
      command_drain(1, 1);
      wait_idle();
      print_figures("alone", 0);
      print_figures("with_drain", 1);
      $display("FIGURE vstore_drain_first_to_last_word_cycles %0d", drain_end - drain_begin);
      check_quiet();
    end else if (test == "reset") begin
      // reset in mid-solve, then a solve into the same half from the first ready cycle
      fork
        run_solve(0, 0, STEPS);
        begin
          repeat (40 * step_spacing + $urandom_range(200)) begin
            next_cycle();
          end
        end
      join_any
      disable fork;
      apply_reset(3);
      check_ready_after_reset();
      run_solve(1, 0, STEPS);
      command_drain(1, 0);
      while (drain_word < 60) begin
        next_cycle();
      end

      // reset in mid-drain, then both cells again
      apply_reset(4);
      check_ready_after_reset();
      run_solve(0, 1, STEPS);
      fork
        command_drain(0, 1);
        run_solve(1, 0, STEPS);
      join
      command_drain(1, 0);
      wait_idle();
      check_quiet();
    end else begin
      fail({"unknown test ", test});
    end

    $display("vstore %s: %0d steps and %0d result words checked, %0d errors", test, checked_steps,
             checked_words, errors);
    if (errors == 0 && checked_steps > 0 && checked_words > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
