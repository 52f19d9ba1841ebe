`timescale 1ps/1ps

module ring_tb;

  localparam logic [63:0] DEFAULT_WORD = 64'h0000_1001_3fff_ffff;
  localparam int RING_PERIOD = 10000;
  localparam int CORE_PERIOD = 709;
  localparam int MAX_APPLY_CYCLES = 8;
  localparam int MAX_STATUS_AGE = 12 * RING_PERIOD;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_en = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic framing_event = 1'b0;
  logic line_event = 1'b0;
  logic dwell_event = 1'b0;
  logic saturation_event = 1'b0;

  logic core_port_enable;
  logic snap_port_enable;
  logic core_reset;
  logic core_gate_force;
  logic ring_port_enable;
  logic config_request;
  logic [44:0] config_hold;
  logic config_ack;
  logic config_fetch;
  logic status_request;
  logic status_ack;
  logic [46:0] status_hold;
  logic config_valid;
  logic config_event;
  logic [29:0] solve_mask;
  logic [7:0] banks_per_dwell;
  logic [2:0] input_shift;
  logic readout;
  logic enable;

  int failures = 0;
  int max_apply_ps = 0;
  int max_age_ps = 0;

  always begin
    #354 clk = 1'b1;
    #355 clk = 1'b0;
  end

  initial begin
    #1234;
    forever begin
      #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end
  end

  sse_reset_ctl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .snap_port_enable(snap_port_enable),
    .res_port_enable(core_port_enable),
    .core_reset(core_reset),
    .core_gate_force(core_gate_force),
    .ring_port_enable(ring_port_enable)
  );

  sse_ring u_ring (
    .ring_clk(ring_clk),
    .ring_port_enable(ring_port_enable),
    .ring_in(ring_in),
    .ring_en(ring_en),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .config_request(config_request),
    .config_hold(config_hold),
    .config_ack(config_ack),
    .config_fetch(config_fetch),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_hold(status_hold)
  );

  sse_config u_config (
    .clk(clk),
    .core_reset(core_reset),
    .config_request(config_request),
    .config_hold(config_hold),
    .config_ack(config_ack),
    .config_fetch(config_fetch),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_hold(status_hold),
    .config_valid(config_valid),
    .config_event(config_event),
    .solve_mask(solve_mask),
    .banks_per_dwell(banks_per_dwell),
    .input_shift(input_shift),
    .readout(readout),
    .enable(enable),
    .framing_event(framing_event),
    .line_event(line_event),
    .dwell_event(dwell_event),
    .saturation_event(saturation_event),
    .dwell_open(1'b0),
    .bank_full(2'b00)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $error("%0t ps: %s", $time, message);
    end
  endtask

  function automatic logic [63:0] config_word(input logic [29:0] mask, input logic [7:0] banks,
                                              input logic [2:0] shift, input logic read_mode,
                                              input logic run, input logic clear);
    return {18'd0, clear, run, read_mode, shift, banks, 2'b00, mask};
  endfunction

  // the core's applied fields in ring word form, clear and reserved bits zero
  function automatic logic [63:0] applied_word();
    return config_word(solve_mask, banks_per_dwell, input_shift, readout, enable, 1'b0);
  endfunction

  task automatic shift_word(input logic [63:0] word_in, output logic [63:0] word_out);
    for (int i = 0; i < 64; i++) begin
      @(negedge ring_clk);
      word_out[i] = ring_out;
      ring_in = word_in[i];
      ring_en = 1'b1;
    end
    @(negedge ring_clk);
    ring_en = 1'b0;
  endtask

  task automatic update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // write a word, then return the status that the update captured
  task automatic write_word(input logic [63:0] word, output logic [63:0] status);
    logic [63:0] old_word;
    shift_word(word, old_word);
    update();
  endtask

  task automatic read_status(output logic [63:0] status);
    logic [63:0] ignored;
    shift_word(applied_word(), ignored);
    update();
    shift_word(applied_word(), status);
  endtask

  // time from the update edge until the core shows the word
  task automatic write_and_time(input logic [63:0] word);
    logic [63:0] old_word;
    int start;
    shift_word(word, old_word);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    start = $time;
    @(negedge ring_clk);
    ring_update = 1'b0;
    while (applied_word() != {word[63:46], 1'b0, word[44:0]} && $time - start < 40 * RING_PERIOD) begin
      @(posedge clk);
    end
    check(applied_word() == {word[63:46], 1'b0, word[44:0]}, "configuration not applied");
    if ($time - start > max_apply_ps) begin
      max_apply_ps = $time - start;
    end
  endtask

  function automatic bit shadow_applied();
    logic [7:0] banks;
    banks = (u_ring.shadow[37:30] == 8'd0) ? 8'd1 : u_ring.shadow[37:30];
    return solve_mask == u_ring.shadow[29:0] && banks_per_dwell == banks
        && input_shift == u_ring.shadow[40:38] && readout == u_ring.shadow[41]
        && enable == u_ring.shadow[42];
  endfunction

  logic [63:0] status;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [63:0] old_word;
  logic [15:0] captured;
  logic [15:0] live;
  int age_ps;
  longint start_ps;
  int applied_at;
  int released_at;
  int reset_cycles;
  int gate_cycles;

  initial begin
    word_a = config_word(30'h1234_5678, 8'd3, 3'd5, 1'b1, 1'b1, 1'b0);
    word_b = config_word(30'h0000_00f1, 8'd2, 3'd2, 1'b0, 1'b1, 1'b0);

    // power-up
    #50000;
    rst_n = 1'b1;
    #3000;
    ring_rst_n = 1'b1;
    wait (config_valid);
    check(applied_word() == DEFAULT_WORD, "defaults after power-up");
    shift_word(64'd0, old_word);
    check(old_word == 64'd0, "ring shift register clears on reset");

    // write, apply and read back
    write_and_time(word_a);
    read_status(status);
    check(status[3] == 1'b1, "config_applied bit");
    check(status[5] == 1'b1, "status_valid bit");
    check(status[2:0] == 3'b000, "no errors yet");
    check(status[63:56] != 8'd0, "status sequence runs");

    // sticky errors and counts
    @(posedge clk);
    framing_event <= 1'b1;
    saturation_event <= 1'b1;
    line_event <= 1'b1;
    @(posedge clk);
    framing_event <= 1'b0;
    saturation_event <= 1'b0;
    line_event <= 1'b0;
    repeat (13) @(posedge ring_clk);
    read_status(status);
    check(status[1:0] == 2'b11, "framing and saturation sticky");
    check(status[55:48] == 8'd1, "discard count");
    check(status[47:32] == 16'd1, "line count");

    // banks 0 is taken as 1 and flags the field
    write_word(config_word(30'h3, 8'd0, 3'd0, 1'b0, 1'b1, 1'b0), status);
    repeat (12) @(posedge ring_clk);
    check(banks_per_dwell == 8'd1, "banks 0 applied as 1");
    read_status(status);
    check(status[2] == 1'b1, "bad_field after banks 0");

    // clear errors
    write_word(config_word(30'h3, 8'd4, 3'd0, 1'b0, 1'b1, 1'b1), status);
    repeat (12) @(posedge ring_clk);
    read_status(status);
    check(status[2:0] == 3'b000, "clear_errors");
    check(status[55:48] == 8'd1, "counts survive clear_errors");

    // a reserved bit flags the field
    write_word(64'h8000_0000_0000_0000 | word_b, status);
    repeat (12) @(posedge ring_clk);
    check(applied_word() == word_b, "reserved bits ignored");
    read_status(status);
    check(status[2] == 1'b1, "bad_field after reserved bit");

    // apply latency with a second update while the first transfer is in flight
    for (int trial = 0; trial < 40; trial++) begin
      shift_word(config_word(30'(trial), 8'd5, 3'd1, 1'b0, 1'b1, 1'b0), old_word);
      update();
      repeat ($urandom_range(0, 6)) @(negedge ring_clk);
      ring_update = 1'b1;
      @(posedge ring_clk);
      start_ps = $time;
      @(negedge ring_clk);
      ring_update = 1'b0;
      while (!shadow_applied() && $time - start_ps < 40 * RING_PERIOD) begin
        @(posedge clk);
      end
      check(shadow_applied(), "second update applied");
      if ($time - start_ps > max_apply_ps) begin
        max_apply_ps = int'($time - start_ps);
      end
    end
    check(max_apply_ps <= MAX_APPLY_CYCLES * RING_PERIOD, "apply latency");

    // status age: the dwell count runs once a core cycle and serves as a time stamp
    dwell_event <= 1'b1;
    repeat (200) @(posedge ring_clk);
    for (int trial = 0; trial < 200; trial++) begin
      repeat ($urandom_range(1, 9)) @(negedge ring_clk);
      ring_update = 1'b1;
      @(posedge ring_clk);
      #1;
      captured = u_ring.ring_shift[31:16];
      live = u_config.dwell_count;
      age_ps = int'(16'(live - captured)) * CORE_PERIOD;
      if (age_ps > max_age_ps) begin
        max_age_ps = age_ps;
      end
      @(negedge ring_clk);
      ring_update = 1'b0;
    end
    dwell_event <= 1'b0;
    check(max_age_ps <= MAX_STATUS_AGE, "status age");

    // ring reset alone, with an update in the edge where it asserts
    write_and_time(word_a);
    shift_word(word_b, old_word);
    @(negedge ring_clk);
    ring_update = 1'b1;
    #4999;
    ring_rst_n = 1'b0;
    #1;
    check(ring_out == 1'b0, "ring_out low in ring reset");
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_en = 1'b1;
    ring_in = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_update = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_en = 1'b0;
    #2500;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #2500;
    ring_update = 1'b0;
    repeat (12) @(posedge ring_clk);
    check(applied_word() == word_a, "core keeps its configuration over a ring reset");
    rst_n = 1'b0;
    #5000;
    rst_n = 1'b1;
    wait (!core_reset);
    wait (config_valid);
    check(applied_word() == DEFAULT_WORD, "ring reset restores the default shadow");

    // the first two edges after release are ignored, the third shifts
    ring_rst_n = 1'b0;
    #20000;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in = 1'b1;
    ring_en = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_en = 1'b0;
    ring_in = 1'b0;
    shift_word(64'd0, old_word);
    check(old_word == 64'h8000_0000_0000_0000, "one shift from the third edge after ring reset");

    // core reset alone: the core fetches the ring's shadow again
    write_and_time(word_b);
    @(posedge clk);
    line_event <= 1'b1;
    @(negedge clk);
    #100;
    rst_n = 1'b0;
    #1;
    check(core_port_enable == 1'b0 && snap_port_enable == 1'b0, "port enables drop at once");
    @(posedge clk);
    line_event <= 1'b0;
    repeat (5) @(posedge clk);
    check(core_reset && core_gate_force, "core reset and gate force");
    #20000;
    @(negedge clk);
    rst_n = 1'b1;
    // two synchronizer edges and sixteen of stretch, then eight more of open gates
    reset_cycles = 0;
    while (core_reset) begin
      @(posedge clk);
      #1;
      reset_cycles++;
    end
    check(reset_cycles == 18, $sformatf("core reset ends %0d cycles after release", reset_cycles));
    released_at = $time;
    check(!config_valid, "configuration invalid after core reset");
    gate_cycles = 0;
    while (core_gate_force) begin
      @(posedge clk);
      #1;
      gate_cycles++;
    end
    check(gate_cycles == 8, $sformatf("gate force ends %0d cycles after the reset", gate_cycles));
    wait (config_valid);
    applied_at = $time;
    check(applied_word() == word_b, "core fetches the shadow again");
    check(applied_at - released_at <= MAX_APPLY_CYCLES * RING_PERIOD, "fetch after core reset");
    read_status(status);
    check(status[47:32] == 16'd0, "core reset clears the counts");

    // after a ring reset the shadow holds the defaults, seen through a core fetch
    ring_rst_n = 1'b0;
    #30000;
    ring_rst_n = 1'b1;
    #30000;
    rst_n = 1'b0;
    #5000;
    rst_n = 1'b1;
    wait (!core_reset);
    wait (config_valid);
    check(applied_word() == DEFAULT_WORD, "ring reset restores the default shadow");

    $display("FIGURE ring_apply_ns %0d", max_apply_ps / 1000);
    $display("FIGURE core_fetch_ns %0d", (applied_at - released_at) / 1000);
    $display("FIGURE ring_status_age_ns %0d", max_age_ps / 1000);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $error("watchdog");
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
