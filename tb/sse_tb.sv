module sse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sse_timing_pkg::TILE_ENGINES;

  // stream and case sizes
  localparam int TILE_CELLS = 17;
  localparam int FRAME_CYCLES = (TILE_CELLS + TILE_ENGINES - 1) / TILE_ENGINES;
  localparam int BEATS_PER_LINE = 120;
  localparam int LINES_PER_BANK = 8;
  localparam int SNAPSHOTS_PER_BANK = 240;
  localparam int RANGE_CELLS = 30;
  localparam int READOUT_WORDS = 69;
  localparam int SOLVE_WORDS = 137;
  localparam int SCAN_CHAINS = 80;
  localparam int BEAT_MAX = 8192;
  localparam int RESULT_MAX = 8192;
  localparam int DWELL_MAX = 8;
  localparam int BANK_MAX = 16;

  // ring word
  localparam int RING_W = 64;
  localparam logic [RING_W-1:0] RING_DEFAULT = 64'h0000_1001_3fff_ffff;
  localparam logic [63:0] RING_DEFAULT_SETTING = 64'h0000_0100_3fff_ffff;
  localparam logic [RING_W-1:0] RING_SHIFT_RESET = '0;
  localparam int RING_MASK_LSB = 0;
  localparam int RING_BANKS_LSB = 32;
  localparam int RING_BANKS_W = 8;
  localparam int RING_SHIFT_LSB = 40;
  localparam int RING_READOUT_BIT = 43;
  localparam int RING_CLEAR_BIT = 45;
  localparam int RING_RESERVED_BIT = 30;
  localparam int RING_APPLY_CYCLES = 8;
  localparam int RING_RELEASE_CYCLES = 2;
  localparam real RING_DRIVE_NS = 1.0;

  // status word
  localparam int STATUS_FRAMING = 0;
  localparam int STATUS_SATURATION = 1;
  localparam int STATUS_BAD_FIELD = 2;
  localparam int STATUS_APPLIED = 3;
  localparam int STATUS_DWELL_OPEN = 4;
  localparam int STATUS_VALID = 5;
  localparam int STATUS_BANK_FULL = 6;
  localparam int STATUS_DWELLS = 16;
  localparam int STATUS_LINES = 32;
  localparam int STATUS_DISCARDS = 48;

  // packet status in header bits 63:32
  localparam int PACKET_READOUT = 1;
  localparam int PACKET_SHIFT = 2;

  // run limits
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_FRAMES = 2000;
  localparam int QUIET_CYCLES = 300;
  localparam int READY_TIMEOUT = 3000;
  localparam int IDLE_CYCLES = 2000;
  localparam int SHIFT_CYCLES = 2000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic snap_in_valid = 1'b0;
  logic snap_in_last = 1'b0;
  logic [127:0] snap_in_data = '0;
  wire snap_in_ready;
  wire res_out_valid;
  wire res_out_last;
  wire [63:0] res_out_data;
  logic res_out_ready = 1'b0;
  logic ring_in = 1'b0;
  logic ring_en = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  sse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .snap_in_valid(snap_in_valid),
    .snap_in_last(snap_in_last),
    .snap_in_data(snap_in_data),
    .snap_in_ready(snap_in_ready),
    .res_out_valid(res_out_valid),
    .res_out_last(res_out_last),
    .res_out_data(res_out_data),
    .res_out_ready(res_out_ready),
    .ring_in(ring_in),
    .ring_en(ring_en),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 0.709;
  real ring_period_ns = 10.0;
  real drive_ns = 0.17;
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_f491;
  int unsigned cycle = 0;
  int error_count = 0;
  bit checks_on = 1'b0;
  bit finished = 1'b0;
  bit idle_window = 1'b0;

  // case contents
  logic [131:0] beats [BEAT_MAX];
  logic [67:0] results [RESULT_MAX];
  logic [63:0] dwell_config [DWELL_MAX];
  int beat_total = 0;
  int result_total = 0;
  int dwell_total = 0;
  int bank_total = 0;
  int bank_first_beat [BANK_MAX];
  int bank_last_beat [BANK_MAX];
  int dwell_first_beat [DWELL_MAX];
  int dwell_end_beat [DWELL_MAX];
  int dwell_first_result [DWELL_MAX];
  int dwell_end_result [DWELL_MAX];

  // source record
  localparam int SOURCE_FULL = 0;
  localparam int SOURCE_PACED = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int RESET_SPACING = 2 * FRAME_CYCLES + 2;
  int beat_accept_cycle [BEAT_MAX];
  realtime beat_accept_ns [BEAT_MAX];
  int beat_held_cycles [BEAT_MAX];
  int accepted_beats = 0;
  bit source_stop = 1'b0;
  int source_index = 0;
  int beat_position [BEAT_MAX];

  // sink record
  int result_index = 0;
  int result_limit = 0;
  int result_ready_percent = 100;
  int ready_stall_percent = 0;
  int ready_stall_cycles = 0;
  int first_result_cycle = -1;
  realtime first_result_ns = 0.0;
  bit word_is_header = 1'b1;
  bit stall_pending = 1'b0;
  logic [64:0] stalled_word;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // The simulator lets the calling process run on after $finish until it waits, so later calls are
  // ignored to keep the verdict the last line.
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) return;
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // configuration packing of config.hex
  function automatic int config_banks(input logic [63:0] setting);
    return (setting[47:40] == 0) ? 1 : int'(setting[47:40]);
  endfunction

  function automatic int config_words(input logic [63:0] setting);
    int cells;
    cells = $countones(setting[RANGE_CELLS-1:0]);
    return cells * (setting[36] ? READOUT_WORDS : SOLVE_WORDS);
  endfunction

  function automatic logic [RING_W-1:0] ring_word(input logic [63:0] setting);
    logic [RING_W-1:0] word;
    word = RING_DEFAULT;
    word[RING_MASK_LSB +: RANGE_CELLS] = setting[RANGE_CELLS-1:0];
    word[RING_BANKS_LSB +: RING_BANKS_W] = setting[40 +: RING_BANKS_W];
    word[RING_SHIFT_LSB +: 3] = setting[34:32];
    word[RING_READOUT_BIT] = setting[36];
    return word;
  endfunction

  // case loading
  task automatic load_case(input string name);
    string folder;
    int line_start;
    int committed;
    int bank;
    int words;

    folder = {"tests/cases/", name, "/"};
    foreach (beats[i]) beats[i] = '1;
    foreach (results[i]) results[i] = '1;
    foreach (dwell_config[i]) dwell_config[i] = '1;
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "results.hex"}, results);
    $readmemh({folder, "config.hex"}, dwell_config);

    beat_total = 0;
    while (beat_total < BEAT_MAX && beats[beat_total][131:129] == 3'b000) beat_total++;
    result_total = 0;
    while (result_total < RESULT_MAX && results[result_total][67:66] == 2'b00) result_total++;
    dwell_total = 0;
    while (dwell_total < DWELL_MAX && dwell_config[dwell_total][63:48] == 16'h0000) dwell_total++;
    if (beat_total == 0 || result_total == 0 || dwell_total == 0) begin
      fail($sformatf("case %s is missing or empty (%0d beats, %0d results, %0d dwells)", name, beat_total, result_total, dwell_total));
      finish_run();
      return;
    end

    // committed lines and banks
    line_start = 0;
    committed = 0;
    bank_total = 0;
    for (int i = 0; i < beat_total; i++) begin
      beat_position[i] = i - line_start;
      if (beats[i][128]) begin
        if (i - line_start + 1 == BEATS_PER_LINE) begin
          if (committed % LINES_PER_BANK == 0) bank_first_beat[bank_total] = line_start;
          committed++;
          if (committed % LINES_PER_BANK == 0) begin
            bank_last_beat[bank_total] = i;
            bank_total++;
          end
        end
        line_start = i + 1;
      end
    end

    // dwell boundaries
    bank = 0;
    words = 0;
    for (int d = 0; d < dwell_total; d++) begin
      dwell_first_beat[d] = (d == 0) ? 0 : dwell_end_beat[d-1];
      bank += config_banks(dwell_config[d]);
      dwell_end_beat[d] = (bank <= bank_total) ? bank_last_beat[bank-1] + 1 : beat_total;
      dwell_first_result[d] = words;
      words += config_words(dwell_config[d]);
      dwell_end_result[d] = words;
    end
    if (bank != bank_total || dwell_end_beat[dwell_total-1] != beat_total || words != result_total) begin
      fail($sformatf("case %s does not match its configuration: %0d of %0d banks, %0d of %0d beats, %0d of %0d words",
                     name, bank_total, bank, dwell_end_beat[dwell_total-1], beat_total, result_total, words));
      finish_run();
      return;
    end
    $display("case %s: %0d beats, %0d banks, %0d dwells, %0d result words", name, beat_total, bank_total, dwell_total, result_total);
  endtask

  // clocks
  task automatic run_clock();
    real high_ns;
    real low_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #2.3;
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  endtask

  // Inputs are driven a quarter period after the edge with blocking assignments, because the
  // simulator runs a nonblocking assignment in an initial process as a blocking one and the DUT
  // could then take the new value at the same edge.
  task automatic settle();
    @(posedge clk);
    #(drive_ns);
  endtask

  // snapshot source
  task automatic send_beats(input int first, input int last, input int mode, input int spacing);
    int start_cycle;
    bit offering;

    source_index = first;
    offering = 1'b0;
    start_cycle = cycle;
    while (source_index < last && !source_stop) begin
      if (!offering) begin
        case (mode)
          SOURCE_PACED: offering = (cycle - start_cycle) >= ((source_index - first) / 4) * spacing;
          SOURCE_RANDOM: offering = chance(spacing);
          default: offering = 1'b1;
        endcase
      end
      snap_in_valid = offering;
      if (offering) begin
        snap_in_data = beats[source_index][127:0];
        snap_in_last = beats[source_index][128];
      end else begin
        snap_in_data = {next_random(), next_random(), next_random(), next_random()};
        snap_in_last = next_random() % 2 == 1;
      end
      beat_held_cycles[source_index] = 0;

      @(posedge clk);
      while (snap_in_valid && !snap_in_ready && !source_stop && !(mode == SOURCE_RANDOM && chance(20))) begin
        beat_held_cycles[source_index]++;
        @(posedge clk);
      end
      if (snap_in_valid && snap_in_ready) begin
        beat_accept_cycle[source_index] = cycle;
        beat_accept_ns[source_index] = $realtime;
        accepted_beats++;
        source_index++;
        offering = 1'b0;
      end else if (mode == SOURCE_RANDOM) begin
        offering = 1'b0;
      end
      #(drive_ns);
    end
    snap_in_valid = 1'b0;
  endtask

  // result sink and port checks
  function automatic int dwell_of_result(input int index);
    for (int d = 0; d < dwell_total; d++) begin
      if (index < dwell_end_result[d]) return d;
    end
    return dwell_total - 1;
  endfunction

  // The packet status fields that follow from the dwell's configuration are checked here as well, so
  // they are covered also where a case leaves the status half open.
  task automatic check_packet_status(input logic [31:0] status);
    logic [63:0] setting;
    setting = dwell_config[dwell_of_result(result_index)];
    if (status[PACKET_READOUT] !== setting[36]) fail($sformatf("packet status %08h: readout bit wrong", status));
    if (status[PACKET_SHIFT +: 3] !== setting[34:32]) fail($sformatf("packet status %08h: input shift wrong", status));
    if (status[7:5] !== 3'b000 || status[31:13] !== '0) fail($sformatf("packet status %08h: reserved bits set", status));
  endtask

  task automatic check_result();
    logic [67:0] expected;
    bit low_only;
    bit match;

    if (result_index >= result_limit) begin
      fail($sformatf("unexpected result word %016h (last %b) after %0d words", res_out_data, res_out_last, result_index));
      return;
    end
    expected = results[result_index];
    low_only = expected[65];
    match = res_out_last === expected[64];
    if (low_only) match &= res_out_data[31:0] === expected[31:0];
    else match &= res_out_data === expected[63:0];
    if (!match) begin
      fail($sformatf("result word %0d: expected %016h last %b, got %016h last %b",
                     result_index, expected[63:0], expected[64], res_out_data, res_out_last));
    end
    if (word_is_header) check_packet_status(res_out_data[63:32]);
    word_is_header = res_out_last;
    result_index++;
  endtask

  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n) begin
        if (snap_in_ready !== 1'b0) fail("snap_in_ready not low while rst_n is asserted");
        if (res_out_valid !== 1'b0) fail("res_out_valid not low while rst_n is asserted");
        stall_pending = 1'b0;
      end else begin
        if ($isunknown({snap_in_ready, res_out_valid, ring_out})) fail("unknown handshake or ring output");
        if (res_out_valid && first_result_cycle < 0) begin
          first_result_cycle = cycle;
          first_result_ns = $realtime;
        end
        if (stall_pending && (!res_out_valid || {res_out_last, res_out_data} !== stalled_word)) begin
          fail("result word withdrawn or changed while res_out_ready was low");
        end
        stall_pending = res_out_valid && !res_out_ready;
        stalled_word = {res_out_last, res_out_data};
        if (res_out_valid && res_out_ready) check_result();
      end
    end
    if (ready_stall_cycles > 0) begin
      ready_stall_cycles--;
      res_out_ready <= 1'b0;
    end else if (chance(ready_stall_percent)) begin
      ready_stall_cycles = 16 + next_random() % 64;
      res_out_ready <= 1'b0;
    end else begin
      res_out_ready <= chance(result_ready_percent);
    end
  end

  // Result time-outs allow for the QR of every bank of the case at the frame of the build, on top of
  // a fixed share for the readout, the solves and the ring.
  function automatic int qr_cycles(input int banks);
    return banks * SNAPSHOTS_PER_BANK * FRAME_CYCLES;
  endfunction

  task automatic wait_results(input int limit_cycles);
    int start_cycle;
    start_cycle = cycle;
    while (result_index < result_limit) begin
      @(posedge clk);
      if (cycle - start_cycle > limit_cycles) begin
        fail($sformatf("%0d of %0d result words after %0d cycles", result_index, result_limit, limit_cycles));
        finish_run();
      end
    end
    repeat (QUIET_CYCLES) @(posedge clk);
  endtask

  task automatic wait_ready();
    int start_cycle;
    start_cycle = cycle;
    @(posedge clk);
    while (!snap_in_ready) begin
      @(posedge clk);
      if (cycle - start_cycle > READY_TIMEOUT) begin
        fail("snap_in_ready did not rise after reset");
        finish_run();
      end
    end
  endtask

  // configuration ring
  int ring_edges_out_of_reset = 0;

  // ring_out shows bit 0 of the shift register, which moves only on a shift, an update or a reset
  always @(posedge ring_clk) begin
    logic shown;
    bit quiet;
    shown = ring_out;
    quiet = checks_on && !ring_en && !ring_update && ring_edges_out_of_reset > RING_RELEASE_CYCLES;
    ring_edges_out_of_reset = ring_rst_n ? ring_edges_out_of_reset + 1 : 0;
    #(RING_DRIVE_NS / 2.0);
    if (quiet && ring_rst_n && ring_out !== shown) fail("ring_out changed without a shift, an update or a reset");
  end

  task automatic ring_settle();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
  endtask

  task automatic ring_shift(input logic [RING_W-1:0] word, output logic [RING_W-1:0] previous);
    for (int i = 0; i < RING_W; i++) begin
      ring_en = 1'b1;
      ring_in = word[i];
      @(posedge ring_clk);
      previous[i] = ring_out;
      #(RING_DRIVE_NS);
    end
    ring_en = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_pulse_update();
    ring_settle();
    ring_update = 1'b1;
    ring_settle();
    ring_update = 1'b0;
  endtask

  // an update wins over a shift in the same cycle
  task automatic ring_pulse_update_with_shift();
    ring_settle();
    ring_update = 1'b1;
    ring_en = 1'b1;
    ring_in = 1'b1;
    ring_settle();
    ring_update = 1'b0;
    ring_en = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic apply_word(input logic [RING_W-1:0] word);
    logic [RING_W-1:0] previous;
    ring_settle();
    ring_shift(word, previous);
    ring_pulse_update();
    repeat (RING_APPLY_CYCLES) @(posedge ring_clk);
    settle();
  endtask

  task automatic apply_config(input logic [63:0] setting);
    apply_word(ring_word(setting));
  endtask

  // The shift before the update outlasts the age of the captured status, so every event before the
  // call is seen. The update applies the same setting again, which a running dwell ignores.
  task automatic read_status(input logic [63:0] setting, output logic [RING_W-1:0] status);
    logic [RING_W-1:0] previous;
    ring_settle();
    ring_shift(ring_word(setting), previous);
    ring_pulse_update();
    ring_settle();
    ring_shift(ring_word(setting), status);
    settle();
    $display("status %016h at cycle %0d", status, cycle);
    if ($isunknown(status)) fail("unknown bits in the status word");
  endtask

  task automatic expect_field(input logic [RING_W-1:0] status, input string name, input int lsb, input int width, input int value);
    int field;
    field = int'((status >> lsb) & ((64'd1 << width) - 1));
    if (field != value) fail($sformatf("status %s is %0d, expected %0d", name, field, value));
  endtask

  // resets
  task automatic start_up();
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    checks_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic check_figure(input string name, input real value, input real limit);
    $display("FIGURE %s %.3f", name, value);
    if (value > limit) fail($sformatf("%s is %.3f, above the frame of %.1f cycles", name, value, limit));
  endtask

  // From bank 2 on, the last beat of a bank waits for the QR to read the bank two back, so the
  // spacing of last beats is the QR rate. First beats are not used because the input refills a bank
  // slot by slot and can start one before the QR holds it back.
  function automatic real cycles_per_snapshot(input int first_bank);
    int first;
    int last;
    first = beat_accept_cycle[bank_last_beat[first_bank]];
    last = beat_accept_cycle[bank_last_beat[bank_total-1]];
    return real'(last - first) / real'(SNAPSHOTS_PER_BANK * (bank_total - 1 - first_bank));
  endfunction

  function automatic int bank_held_cycles(input int bank);
    int held;
    held = 0;
    for (int i = bank_first_beat[bank]; i <= bank_last_beat[bank]; i++) held += beat_held_cycles[i];
    return held;
  endfunction

  // runs
  task automatic test_workload();
    load_case("workload");
    if (bank_total < 4) begin
      fail("workload case needs at least four banks");
      finish_run();
    end
    start_up();
    apply_config(dwell_config[0]);
    result_limit = result_total;
    send_beats(0, beat_total, SOURCE_FULL, 0);

    for (int b = 2; b < bank_total; b++) begin
      if (bank_held_cycles(b) == 0) fail($sformatf("bank %0d went in without waiting for the QR, so the figure does not measure it", b));
    end
    check_figure("qr_cycles_per_snapshot", cycles_per_snapshot(2), real'(FRAME_CYCLES));
    $display("FIGURE qr_startup_cycles %0d", beat_accept_cycle[bank_last_beat[2]] - beat_accept_cycle[0]);
    $display("FIGURE workload_start_ns %.1f", beat_accept_ns[bank_last_beat[2]]);
    $display("FIGURE workload_end_ns %.1f", beat_accept_ns[bank_last_beat[bank_total-1]]);
    wait_results(qr_cycles(bank_total) + 12000);
    $display("FIGURE qr_drain_cycles %0d", first_result_cycle - beat_accept_cycle[beat_total-1]);
  endtask

  // The source is paced from its first beat, so every bank from bank 1 on shows whether it was held.
  task automatic test_paced();
    int held;

    load_case("paced");
    if (bank_total < 3) begin
      fail("paced case needs at least three banks");
      finish_run();
    end
    start_up();
    apply_config(dwell_config[0]);
    result_limit = result_total;
    send_beats(0, beat_total, SOURCE_PACED, FRAME_CYCLES);

    held = 0;
    for (int b = 1; b < bank_total; b++) held += bank_held_cycles(b);
    $display("FIGURE qr_paced_held_cycles %0d", held);
    check_figure("qr_paced_cycles_per_snapshot", cycles_per_snapshot(1), real'(FRAME_CYCLES));
    wait_results(qr_cycles(bank_total) + 14000);
  endtask

  // The source goes on into the next dwell at the same rate, so the bank period that ends with the
  // first result word holds the input, the whole QR of the bank and its drain, as in steady state.
  task automatic test_quarter();
    realtime period_of_bank;

    load_case("quarter");
    start_up();
    apply_config(dwell_config[0]);
    result_limit = result_total;
    fork
      begin
        send_beats(0, beat_total, SOURCE_PACED, 4 * FRAME_CYCLES);
        send_beats(0, beat_total, SOURCE_PACED, 4 * FRAME_CYCLES);
      end
      // the dwell goes in at four frames a snapshot before its QR
      begin
        wait_results(5 * qr_cycles(bank_total) + 8000);
        source_stop = 1'b1;
      end
    join
    period_of_bank = SNAPSHOTS_PER_BANK * 4 * FRAME_CYCLES * period_ns;
    $display("FIGURE quarter_start_ns %.1f", first_result_ns - period_of_bank);
    $display("FIGURE quarter_end_ns %.1f", first_result_ns);
  endtask

  task automatic test_idle();
    realtime start_ns;
    logic [RING_W-1:0] status;

    start_up();
    result_limit = 0;
    start_ns = $realtime;
    wait_idle();
    $display("FIGURE idle_start_ns %.1f", start_ns);
    $display("FIGURE idle_end_ns %.1f", $realtime);

    read_status(RING_DEFAULT_SETTING, status);
    expect_idle_status(status);
  endtask

  task automatic wait_idle();
    idle_window = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (snap_in_ready !== 1'b1) fail("snap_in_ready not high while idle");
    end
    idle_window = 1'b0;
  endtask

  task automatic expect_idle_status(input logic [RING_W-1:0] status);
    expect_field(status, "config_applied", STATUS_APPLIED, 1, 1);
    expect_field(status, "status_valid", STATUS_VALID, 1, 1);
    expect_field(status, "dwell_open", STATUS_DWELL_OPEN, 1, 0);
    expect_field(status, "bank_full", STATUS_BANK_FULL, 2, 0);
    expect_field(status, "dwell_count", STATUS_DWELLS, 16, 0);
    expect_field(status, "line_count", STATUS_LINES, 16, 0);
  endtask

  // The ports are not judged during the shift. In the netlist the chains run through every flop,
  // so the outputs carry shifted data until both resets have acted.
  task automatic test_shift();
    logic [RING_W-1:0] status;

    start_up();
    result_limit = 0;
    repeat (16) settle();
    checks_on = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (SHIFT_CYCLES) begin
      scan_in = SCAN_CHAINS'({next_random(), next_random(), next_random()});
      settle();
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    start_up();
    wait_idle();
    read_status(RING_DEFAULT_SETTING, status);
    expect_idle_status(status);
    expect_field(status, "framing_error after shift", STATUS_FRAMING, 1, 0);
    expect_field(status, "saturation after shift", STATUS_SATURATION, 1, 0);
    expect_field(status, "bad_field after shift", STATUS_BAD_FIELD, 1, 0);
  endtask

  task automatic test_solve(input string name);
    load_case(name);
    start_up();
    apply_config(dwell_config[0]);
    result_limit = result_total;
    ready_stall_percent = 2;
    send_beats(0, beat_total, SOURCE_FULL, 0);
    wait_results(qr_cycles(bank_total) + 18000 * dwell_total + 17000 * (result_total / SOLVE_WORDS));

    // back to idle after the last solve
    wait_idle();
  endtask

  task automatic test_backpressure();
    load_case("backpressure");
    start_up();
    apply_config(dwell_config[0]);
    result_limit = result_total;
    result_ready_percent = 45;
    ready_stall_percent = 1;
    send_beats(0, beat_total, SOURCE_RANDOM, 70);
    wait_results(qr_cycles(bank_total) + 28000);
  endtask

  task automatic test_ring();
    logic [RING_W-1:0] pattern;
    logic [RING_W-1:0] previous;
    logic [RING_W-1:0] status;

    load_case("ring");
    start_up();

    // shift path: reset value out first, then the pattern comes back
    pattern = {next_random(), next_random()};
    ring_settle();
    ring_shift(pattern, previous);
    if (previous !== RING_SHIFT_RESET) fail($sformatf("ring shift register %016h after reset", previous));
    ring_shift(ring_word(dwell_config[0]), previous);
    if (previous !== pattern) fail($sformatf("ring read-back %016h, shifted in %016h", previous, pattern));

    // The status captured by this update predates the word, so bad_field is still clear.
    ring_pulse_update();
    repeat (RING_APPLY_CYCLES) @(posedge ring_clk);
    ring_settle();
    ring_shift(ring_word(dwell_config[1]), status);
    expect_field(status, "bad_field before banks per dwell 0", STATUS_BAD_FIELD, 1, 0);
    expect_field(status, "saturation", STATUS_SATURATION, 1, 0);
    expect_field(status, "config_applied", STATUS_APPLIED, 1, 1);
    expect_field(status, "status_valid", STATUS_VALID, 1, 1);
    expect_field(status, "dwell_count", STATUS_DWELLS, 16, 0);
    settle();
    result_limit = result_total;

    // The first update lands while the beats of dwell 0 go in, and dwell 1 must run on it.
    fork
      send_beats(dwell_first_beat[0], dwell_end_beat[0], SOURCE_FULL, 0);
      begin
        wait (accepted_beats > 100);
        ring_pulse_update();
        if (source_index >= dwell_end_beat[0]) fail("the first update came after the beats of dwell 0 had gone in");
      end
    join
    repeat (RING_APPLY_CYCLES) @(posedge ring_clk);
    ring_settle();
    ring_shift(ring_word(dwell_config[0]), status);
    expect_field(status, "bad_field after banks per dwell 0", STATUS_BAD_FIELD, 1, 1);
    expect_field(status, "dwell_open during dwell 0", STATUS_DWELL_OPEN, 1, 1);
    expect_field(status, "dwell_count during dwell 0", STATUS_DWELLS, 16, 1);
    settle();

    // The word of dwell 0 goes in again after the beats of dwell 1 but before its packets, together
    // with a shift that the update must win over. Dwell 1 must keep its own copy.
    send_beats(dwell_first_beat[1], dwell_end_beat[1], SOURCE_FULL, 0);
    if (result_index >= dwell_end_result[1]) fail("dwell 1 results were out before the update");
    ring_pulse_update_with_shift();
    repeat (RING_APPLY_CYCLES) @(posedge ring_clk);
    settle();
    wait_results(qr_cycles(bank_total) + 36000);

    // A second update two cycles after the first copies the status word into the shadow while the
    // first word is still in flight. The last update must win, and bit 44 of the status word (enable,
    // there line_count bit 12) is clear, so no dwell may start and an offered beat must wait.
    ring_settle();
    ring_shift(ring_word(dwell_config[0]), previous);
    ring_pulse_update();
    ring_pulse_update();
    repeat (RING_APPLY_CYCLES) @(posedge ring_clk);
    settle();
    snap_in_valid = 1'b1;
    snap_in_data = beats[0][127:0];
    snap_in_last = 1'b0;
    repeat (200) begin
      @(posedge clk);
      if (snap_in_ready !== 1'b0) fail("snap_in_ready not low at a dwell boundary after the last update cleared enable");
    end
    #(drive_ns);
    snap_in_valid = 1'b0;
    apply_config(dwell_config[0]);
    repeat (20) @(posedge clk);
    if (snap_in_ready !== 1'b1) fail("snap_in_ready not high after enable was set again");

    // Dwell 1 saturates (input shift 0 on full-scale noise).
    read_status(dwell_config[0], status);
    expect_field(status, "saturation, sticky", STATUS_SATURATION, 1, 1);
    expect_field(status, "bad_field, sticky", STATUS_BAD_FIELD, 1, 1);
    expect_field(status, "framing_error", STATUS_FRAMING, 1, 0);
    expect_field(status, "dwell_open", STATUS_DWELL_OPEN, 1, 0);
    expect_field(status, "bank_full", STATUS_BANK_FULL, 2, 0);
    expect_field(status, "dwell_count", STATUS_DWELLS, 16, dwell_total);
    expect_field(status, "line_count", STATUS_LINES, 16, bank_total * LINES_PER_BANK);
    expect_field(status, "discard_count", STATUS_DISCARDS, 8, 0);
  endtask

  task automatic test_reset_core();
    int line_end;
    logic [RING_W-1:0] status;

    load_case("reset_core");
    start_up();
    apply_config(dwell_config[0]);
    result_limit = dwell_end_result[0];

    fork
      send_beats(dwell_first_beat[0], dwell_end_beat[0], SOURCE_FULL, 0);
      begin
        wait (accepted_beats > 0);
        apply_config(dwell_config[1]);
      end
    join

    // reset in the middle of a line while results stream out
    fork
      send_beats(dwell_first_beat[1], dwell_end_beat[1], SOURCE_PACED, RESET_SPACING);
      begin
        wait (result_index >= 40);
        do begin
          @(posedge clk);
          #(period_ns * 0.3);
        end while (!snap_in_valid || beat_position[source_index] < 10 || beat_position[source_index] > 110);
        rst_n = 1'b0;
        @(posedge clk);
        source_stop = 1'b1;
      end
    join
    if (source_index >= dwell_end_beat[1]) fail("reset came after the input had finished");
    if (result_index >= dwell_end_result[0]) fail("reset came after the results had finished");
    line_end = source_index;
    while (!beats[line_end][128]) line_end++;
    repeat (30) @(posedge clk);

    // The source is not reset, so it goes on with its line from the first cycle after release and
    // then sends the dwell again. The input must drop the rest of the broken line.
    result_index = dwell_first_result[1];
    result_limit = dwell_end_result[1];
    word_is_header = 1'b1;
    source_stop = 1'b0;
    #(period_ns * 0.6);
    rst_n = 1'b1;
    fork
      begin
        send_beats(source_index, line_end + 1, SOURCE_FULL, 0);
        send_beats(dwell_first_beat[1], dwell_end_beat[1], SOURCE_FULL, 0);
      end
      begin
        @(posedge clk);
        if (snap_in_ready !== 1'b0) fail("snap_in_ready not low in the first cycle after reset, before the configuration was fetched");
      end
    join
    wait_results(qr_cycles(bank_total) + 18000);

    // The counters restart at the reset, and the broken line counts as one discard.
    read_status(dwell_config[1], status);
    expect_field(status, "dwell_count", STATUS_DWELLS, 16, 1);
    expect_field(status, "line_count", STATUS_LINES, 16, LINES_PER_BANK);
    expect_field(status, "discard_count", STATUS_DISCARDS, 8, 1);
    expect_field(status, "framing_error", STATUS_FRAMING, 1, 1);

    // A core reset while the core takes an updated word abandons the fetch, and the core must fetch
    // again when the reset ends.
    ring_settle();
    ring_shift(ring_word(dwell_config[1]), status);
    ring_pulse_update();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    rst_n = 1'b0;
    repeat (30) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    wait_ready();
    read_status(dwell_config[1], status);
    expect_field(status, "config_applied after a reset during a fetch", STATUS_APPLIED, 1, 1);
    expect_field(status, "dwell_count after a reset", STATUS_DWELLS, 16, 0);
    expect_field(status, "line_count after a reset", STATUS_LINES, 16, 0);
    expect_field(status, "framing_error after a reset", STATUS_FRAMING, 1, 0);
  endtask

  task automatic test_reset_ring();
    logic [RING_W-1:0] pattern;
    logic [RING_W-1:0] previous;
    logic [RING_W-1:0] status;
    logic [RING_W-1:0] reserved;

    load_case("reset_ring");
    start_up();
    apply_config(dwell_config[0]);
    result_limit = result_total;
    pattern = {next_random(), next_random()};

    // Shifts and an update during a ring reset in mid-dwell must change nothing.
    fork
      send_beats(dwell_first_beat[0], dwell_end_beat[0], SOURCE_FULL, 0);
      begin
        wait (accepted_beats > 100);
        ring_settle();
        ring_en = 1'b1;
        repeat (20) begin
          ring_in = next_random() % 2 == 1;
          ring_settle();
        end
        #2.7;
        ring_rst_n = 1'b0;
        if (source_index >= dwell_end_beat[0]) fail("ring reset came after the beats of dwell 0 had gone in");
        repeat (2) begin
          ring_in = next_random() % 2 == 1;
          @(posedge ring_clk);
          if (ring_out !== 1'b0) fail("ring_out not low during ring reset");
          #(RING_DRIVE_NS);
        end
        ring_update = 1'b1;
        ring_settle();
        ring_update = 1'b0;
        repeat (3) begin
          ring_in = next_random() % 2 == 1;
          @(posedge ring_clk);
          if (ring_out !== 1'b0) fail("ring_out not low during ring reset");
          #(RING_DRIVE_NS);
        end
        #2.9;
        ring_rst_n = 1'b1;

        // Ones are shifted while the synchronizer releases and must be ignored. The next word is
        // shifted from the first edge at which the ring is out of reset.
        ring_in = 1'b1;
        repeat (RING_RELEASE_CYCLES) begin
          @(posedge ring_clk);
          #(RING_DRIVE_NS);
        end
        ring_shift(pattern, previous);
        if (previous !== RING_SHIFT_RESET) fail($sformatf("ring holds %016h after its reset", previous));
      end
    join

    // The shadow is back at its defaults, but dwell 1 must run on the configuration the core kept.
    settle();
    send_beats(dwell_first_beat[1], dwell_end_beat[1], SOURCE_FULL, 0);
    wait_results(qr_cycles(bank_total) + 36000);

    ring_settle();
    ring_shift(ring_word(dwell_config[0]), previous);
    if (previous !== pattern) fail($sformatf("ring read-back %016h after its reset, shifted in %016h", previous, pattern));
    read_status(dwell_config[0], status);
    expect_field(status, "status_valid", STATUS_VALID, 1, 1);
    expect_field(status, "config_applied", STATUS_APPLIED, 1, 1);
    expect_field(status, "dwell_count", STATUS_DWELLS, 16, dwell_total);
    expect_field(status, "line_count", STATUS_LINES, 16, bank_total * LINES_PER_BANK);
    expect_field(status, "bad_field", STATUS_BAD_FIELD, 1, 0);

    // a reserved bit sets bad_field
    reserved = ring_word(dwell_config[0]);
    reserved[RING_RESERVED_BIT] = 1'b1;
    apply_word(reserved);
    read_status(dwell_config[0], status);
    expect_field(status, "bad_field after a reserved bit", STATUS_BAD_FIELD, 1, 1);
  endtask

  task automatic test_framing();
    logic [RING_W-1:0] status;
    logic [RING_W-1:0] clearing;
    int bad_lines;

    load_case("framing");
    bad_lines = 0;
    for (int i = 0; i < beat_total; i++) begin
      if (beats[i][128] && beat_position[i] != BEATS_PER_LINE - 1) bad_lines++;
    end
    start_up();
    apply_config(dwell_config[0]);
    result_limit = result_total;
    send_beats(0, beat_total, SOURCE_FULL, 0);
    wait_results(qr_cycles(bank_total) + 18000);

    read_status(dwell_config[0], status);
    expect_field(status, "framing_error", STATUS_FRAMING, 1, 1);
    expect_field(status, "discard_count", STATUS_DISCARDS, 8, bad_lines);
    expect_field(status, "line_count", STATUS_LINES, 16, bank_total * LINES_PER_BANK);
    expect_field(status, "dwell_count", STATUS_DWELLS, 16, 1);

    // clear_errors drops the sticky bit but not the counters
    clearing = ring_word(dwell_config[0]);
    clearing[RING_CLEAR_BIT] = 1'b1;
    apply_word(clearing);
    read_status(dwell_config[0], status);
    expect_field(status, "framing_error after clear_errors", STATUS_FRAMING, 1, 0);
    expect_field(status, "discard_count after clear_errors", STATUS_DISCARDS, 8, bad_lines);
  endtask

  function automatic int watchdog_cycles(input string name);
    case (name)
      "idle": return 10000;
      "shift": return 16000;
      "jacobi": return 42000 + WATCHDOG_FRAMES * FRAME_CYCLES;
      default: return 22000 + WATCHDOG_FRAMES * FRAME_CYCLES;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 4.0;
    random_state ^= seed * 32'h9e37_79b9;
    foreach (beat_accept_cycle[i]) beat_accept_cycle[i] = -1;
    $display("test %s, seed %0d, clk period %.3f ns, %0d engines a tile, frame %0d cycles",
             test_name, seed, period_ns, TILE_ENGINES, FRAME_CYCLES);

    fork
      run_clock();
      run_ring_clock();
      begin
        #(watchdog_cycles(test_name) * period_ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "paced": test_paced();
      "quarter": test_quarter();
      "idle": test_idle();
      "shift": test_shift();
      "jacobi": test_solve("jacobi");
      "backpressure": test_backpressure();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "framing": test_framing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
