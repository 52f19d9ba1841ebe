`timescale 1ps/1ps

module snap_tb;

  localparam int BEATS_PER_LINE = 120;
  localparam int STREAM_LAG = 3;
  // data 4 cycles after the read, checked at the edge that ends that cycle
  localparam int READ_CHECK = 5;

  typedef struct {
    logic [127:0] data;
    logic last;
    logic start;
    int line;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_port_enable;
  logic res_port_enable;
  logic snap_offered;
  logic port_open;
  logic core_reset;
  logic core_gate_force;
  logic ring_port_enable;

  logic snap_in_valid = 1'b0;
  logic [127:0] snap_in_data = '0;
  logic snap_in_last = 1'b0;
  logic snap_in_ready;
  logic config_valid = 1'b0;
  logic [29:0] solve_mask = 30'h0000_0011;
  logic [7:0] banks_per_dwell = 8'd2;
  logic [2:0] input_shift = 3'd1;
  logic readout = 1'b0;
  logic enable = 1'b1;
  logic framing_event;
  logic line_event;
  logic dwell_event;
  logic dwell_open;
  logic input_busy;
  logic buffer_busy;
  logic config_event = 1'b0;
  logic input_clock;
  logic write_lo_valid;
  logic write_lo_bank;
  logic [7:0] write_lo_slot;
  logic [255:0] write_lo_data;
  logic write_hi_valid;
  logic write_hi_bank;
  logic [7:0] write_hi_slot;
  logic [255:0] write_hi_data;
  logic buf_rd_en = 1'b0;
  logic buf_rd_bank = 1'b0;
  logic [7:0] buf_rd_addr = '0;
  logic [1:0] buf_release = '0;
  logic [1:0] buf_bank_full;
  logic [71:0] buf_bank_info;
  logic [511:0] buf_rd_data;

  always begin
    #354 clk = 1'b1;
    #355 clk = 1'b0;
  end

  sse_reset_ctl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(clk),
    .ring_rst_n(rst_n),
    .snap_port_enable(core_port_enable),
    .res_port_enable(res_port_enable),
    .core_reset(core_reset),
    .core_gate_force(core_gate_force),
    .ring_port_enable(ring_port_enable)
  );

  // the input group's root gate, enabled as in the top level
  always_ff @(posedge clk) begin
    if (core_reset) begin
      snap_offered <= 1'b0;
    end else begin
      snap_offered <= snap_in_valid;
    end
  end

  sse_clock_gate u_gate (
    .clk(clk),
    .enable(core_gate_force | port_open | snap_offered | input_busy | buffer_busy | buf_rd_en
            | (|buf_release) | config_event),
    .test_enable(1'b0),
    .gated_clock(input_clock)
  );

  sse_snap_in u_in (
    .clk(input_clock),
    .core_reset(core_reset),
    .core_port_enable(core_port_enable),
    .test_enable(1'b0),
    .snap_in_valid(snap_in_valid),
    .snap_in_data(snap_in_data),
    .snap_in_last(snap_in_last),
    .snap_in_ready(snap_in_ready),
    .port_open(port_open),
    .config_valid(config_valid),
    .solve_mask(solve_mask),
    .banks_per_dwell(banks_per_dwell),
    .input_shift(input_shift),
    .readout(readout),
    .enable(enable),
    .framing_event(framing_event),
    .line_event(line_event),
    .dwell_event(dwell_event),
    .dwell_open(dwell_open),
    .busy(input_busy),
    .write_lo_valid(write_lo_valid),
    .write_lo_bank(write_lo_bank),
    .write_lo_slot(write_lo_slot),
    .write_lo_data(write_lo_data),
    .write_hi_valid(write_hi_valid),
    .write_hi_bank(write_hi_bank),
    .write_hi_slot(write_hi_slot),
    .write_hi_data(write_hi_data),
    .buf_rd_en(buf_rd_en),
    .buf_rd_bank(buf_rd_bank),
    .buf_rd_addr(buf_rd_addr),
    .buf_release(buf_release),
    .buf_bank_full(buf_bank_full),
    .buf_bank_info(buf_bank_info)
  );

  sse_snap_buf u_buf (
    .clk(input_clock),
    .core_reset(core_reset),
    .test_enable(1'b0),
    .busy(buffer_busy),
    .write_lo_valid(write_lo_valid),
    .write_lo_bank(write_lo_bank),
    .write_lo_slot(write_lo_slot),
    .write_lo_data(write_lo_data),
    .write_hi_valid(write_hi_valid),
    .write_hi_bank(write_hi_bank),
    .write_hi_slot(write_hi_slot),
    .write_hi_data(write_hi_data),
    .buf_rd_en(buf_rd_en),
    .buf_rd_bank(buf_rd_bank),
    .buf_rd_addr(buf_rd_addr),
    .buf_rd_data(buf_rd_data)
  );

  int failures = 0;

  // the scheduler's frame, from the package unless +frame=N asks for another sizing
  int frame = sse_timing_pkg::FRAME;

  initial begin
    void'($value$plusargs("frame=%d", frame));
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $error("%0t ps: %s", $time, message);
    end
  endtask

  function automatic logic [127:0] beat_word(input int line, input int range_cell, input int beat);
    return {16'(line), 8'(range_cell), 8'(beat), 32'(line * 7919 + range_cell * 31 + beat), 64'hfeed_0000_0000_0000 | 64'(line * 120 + range_cell * 4 + beat)};
  endfunction

  // source
  int lines_queued = 0;
  beat_t beats[$];
  int beat_pointer = 0;
  bit paced = 1'b0;
  longint snapshot_cycle = 0;
  longint cycle = 0;
  int first_beat_cycle [int];

  task automatic add_good_line(input int line);
    beat_t beat;
    lines_queued = line + 1;
    for (int i = 0; i < BEATS_PER_LINE; i++) begin
      beat.data = beat_word(line, i / 4, i % 4);
      beat.last = (i == BEATS_PER_LINE - 1);
      beat.start = (i % 4 == 0);
      beat.line = (i == 0) ? line : -1;
      beats.push_back(beat);
    end
  endtask

  task automatic add_bad_line(input int length);
    beat_t beat;
    for (int i = 0; i < length; i++) begin
      beat.data = {32'hbad0_0bad, 96'(i)};
      beat.last = (i == length - 1);
      beat.start = 1'b0;
      beat.line = -1;
      beats.push_back(beat);
    end
  endtask

  // A paced source starts a snapshot no earlier than a frame after the
  // previous one started, and keeps no backlog.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (snap_in_valid && snap_in_ready) begin
      if (beats[beat_pointer].line >= 0) begin
        first_beat_cycle[beats[beat_pointer].line] = int'(cycle);
      end
      if (beats[beat_pointer].start) begin
        snapshot_cycle = cycle;
      end
      beat_pointer = beat_pointer + 1;
    end
    if (beat_pointer < beats.size()
        && (!paced || !beats[beat_pointer].start || cycle + 1 >= snapshot_cycle + frame)) begin
      snap_in_valid <= 1'b1;
      snap_in_data <= beats[beat_pointer].data;
      snap_in_last <= beats[beat_pointer].last;
    end else begin
      snap_in_valid <= 1'b0;
    end
  end

  // scheduler model: three streams staggered by eight frames, range_cell-major reads
  int stream_fill [3];
  int stream_count [3];
  int fill_reads [int];
  int read_fill [READ_CHECK + 1];
  int read_pulse [READ_CHECK + 1];
  int read_cell [READ_CHECK + 1];
  bit read_valid [READ_CHECK + 1];
  int frame_count = 0;
  int reads_done = 0;
  int line_offset = 0;
  logic [35:0] expected_tag [int];
  bit reader_on = 1'b0;

  always @(posedge clk) begin
    int stream;
    int fill;
    int bank;
    int range_cell;
    int pulse;
    buf_rd_en <= 1'b0;
    buf_release <= '0;
    for (int i = READ_CHECK; i > 0; i--) begin
      read_valid[i] = read_valid[i - 1];
      read_fill[i] = read_fill[i - 1];
      read_pulse[i] = read_pulse[i - 1];
      read_cell[i] = read_cell[i - 1];
    end
    read_valid[0] = 1'b0;
    if (read_valid[READ_CHECK]) begin
      for (int beat = 0; beat < 4; beat++) begin
        check(buf_rd_data[128 * beat +: 128]
              == beat_word(line_offset + read_fill[READ_CHECK] * 8 + read_pulse[READ_CHECK],
                           read_cell[READ_CHECK], beat),
              $sformatf("read data fill %0d pulse %0d cell %0d beat %0d: %h", read_fill[READ_CHECK],
                        read_pulse[READ_CHECK], read_cell[READ_CHECK], beat, buf_rd_data[128 * beat +: 128]));
      end
      reads_done++;
    end
    if (reader_on && cycle % frame == 0) begin
      stream = frame_count % 3;
      fill = stream_fill[stream];
      bank = fill % 2;
      // the whole schedule waits for a bank that is not full, which keeps the stagger
      if (line_offset + (fill + 1) * 8 > lines_queued
          || (stream > 0 && progress(stream - 1) < progress(stream) + STREAM_LAG)) begin
        frame_count++;
      end else if (buf_bank_full[bank]) begin
        range_cell = stream + 3 * (stream_count[stream] / 8);
        pulse = stream_count[stream] % 8;
        if (!fill_reads.exists(fill)) begin
          fill_reads[fill] = 0;
          if (expected_tag.exists(fill)) begin
            check(buf_bank_info[36 * bank +: 36] == expected_tag[fill], $sformatf("bank tag of fill %0d", fill));
          end
        end
        buf_rd_en <= 1'b1;
        buf_rd_bank <= 1'(bank);
        buf_rd_addr <= 8'(pulse * 30 + range_cell);
        read_valid[0] = 1'b1;
        read_fill[0] = fill;
        read_pulse[0] = pulse;
        read_cell[0] = range_cell;
        fill_reads[fill]++;
        stream_count[stream]++;
        if (stream_count[stream] == 80) begin
          stream_count[stream] = 0;
          stream_fill[stream]++;
        end
        if (fill_reads[fill] == 240) begin
          buf_release[bank] <= 1'b1;
        end
        frame_count++;
      end
    end
  end

  // a stream that waits for data not yet queued holds back no other stream
  function automatic int progress(input int stream);
    if (line_offset + (stream_fill[stream] + 1) * 8 > lines_queued) begin
      return 1 << 30;
    end
    return stream_fill[stream] * 80 + stream_count[stream];
  endfunction

  task automatic reset_reader();
    for (int s = 0; s < 3; s++) begin
      stream_fill[s] = 0;
      stream_count[s] = 0;
    end
    fill_reads.delete();
    expected_tag.delete();
    frame_count = 0;
    for (int i = 0; i <= READ_CHECK; i++) begin
      read_valid[i] = 1'b0;
    end
  endtask

  int framing_count = 0;
  int line_count = 0;
  int dwell_count = 0;

  always @(posedge clk) begin
    if (framing_event) framing_count++;
    if (line_event) line_count++;
    if (dwell_event) dwell_count++;
  end

  function automatic logic [35:0] tag(input bit first, input bit last, input logic [2:0] shift,
                                      input bit mode, input logic [29:0] mask);
    return {first, last, shift, mode, mask};
  endfunction

  // a change of the applied configuration wakes the input group, as sse_config does
  task automatic announce();
    @(posedge clk);
    config_event <= 1'b1;
    @(posedge clk);
    config_event <= 1'b0;
  endtask

  real rate;
  int cut_beat;
  int taken;

  initial begin
    reset_reader();

    // full rate with bad lines of every kind
    for (int line = 0; line < 48; line++) begin
      if (line == 8) add_bad_line(50);
      if (line == 23) add_bad_line(130);
      if (line == 27) add_bad_line(119);
      if (line == 32) add_bad_line(121);
      if (line == 40) add_bad_line(1);
      if (line == 47) add_bad_line(240);
      add_good_line(line);
    end
    expected_tag[0] = tag(1, 0, 3'd1, 0, 30'h11);
    expected_tag[1] = tag(0, 1, 3'd1, 0, 30'h11);
    expected_tag[2] = tag(1, 0, 3'd4, 1, 30'h2222);
    expected_tag[3] = tag(0, 0, 3'd4, 1, 30'h2222);
    expected_tag[4] = tag(0, 1, 3'd4, 1, 30'h2222);
    expected_tag[5] = tag(1, 1, 3'd2, 0, 30'h3333);

    #20000;
    rst_n = 1'b1;
    wait (!core_reset);
    repeat (5) @(posedge clk);
    check(!snap_in_ready, "ready low until the configuration is applied");
    config_valid = 1'b1;
    announce();
    reader_on = 1'b1;

    // a new configuration in the middle of a dwell waits for the next dwell
    wait (beat_pointer > 12 * BEATS_PER_LINE);
    solve_mask = 30'h2222;
    input_shift = 3'd4;
    readout = 1'b1;
    banks_per_dwell = 8'd3;
    announce();
    wait (beat_pointer > 30 * BEATS_PER_LINE);
    solve_mask = 30'h3333;
    input_shift = 3'd2;
    readout = 1'b0;
    banks_per_dwell = 8'd1;
    announce();
    wait (beat_pointer == beats.size());
    wait (reads_done == 48 * 30);
    repeat (20) @(posedge clk);
    // a one-beat line with nothing behind it, while no read runs
    add_bad_line(1);
    repeat (50) @(posedge clk);
    check(framing_count == 7, $sformatf("framing events %0d", framing_count));
    check(line_count == 48, $sformatf("lines committed %0d", line_count));
    check(dwell_count == 4, $sformatf("dwells %0d", dwell_count));
    check(!framing_event && !dwell_event, "event pulses end while the input is idle");
    check(fill_reads.num() == 6, "six fills read");

    // paced source at one snapshot a frame
    banks_per_dwell = 8'd1;
    for (int line = 48; line < 48 + 48; line++) begin
      add_good_line(line);
    end
    @(posedge clk);
    paced = 1'b1;
    wait (reads_done == 96 * 30);
    rate = real'(first_beat_cycle[88] - first_beat_cycle[72]) / 480.0;
    $display("FIGURE paced_cycles_per_snapshot %0.3f", rate);
    check(rate <= real'(frame), "paced source held back");

    // full-rate source, measured between bank starts
    paced = 1'b0;
    for (int line = 96; line < 96 + 48; line++) begin
      add_good_line(line);
    end
    wait (reads_done == 144 * 30);
    rate = real'(first_beat_cycle[136] - first_beat_cycle[120]) / 480.0;
    $display("FIGURE full_rate_cycles_per_snapshot %0.3f", rate);
    check(rate <= real'(frame) + 0.05, "full-rate source");

    // a disabled configuration starts no dwell
    enable = 1'b0;
    announce();
    repeat (10) @(posedge clk);
    taken = beat_pointer;
    for (int line = 144; line < 152; line++) begin
      add_good_line(line);
    end
    repeat (200) @(posedge clk);
    check(beat_pointer == taken && !snap_in_ready, "no dwell starts while disabled");
    enable = 1'b1;
    announce();
    wait (reads_done == 152 * 30);

    // core reset in the middle of a line
    add_good_line(152);
    cut_beat = beats.size() + 60;
    add_good_line(153);
    wait (beat_pointer == cut_beat);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(!snap_in_ready, "ready drops as the reset asserts");
    reader_on = 1'b0;
    config_valid = 1'b0;
    reset_reader();
    #10000;
    rst_n = 1'b1;
    wait (!core_reset);
    reads_done = 0;
    line_offset = 154;
    framing_count = 0;
    line_count = 0;
    // the source still sends the rest of its line, which is discarded
    for (int line = 154; line < 154 + 16; line++) begin
      add_good_line(line);
    end
    repeat (20) @(posedge clk);
    config_valid = 1'b1;
    announce();
    reader_on = 1'b1;
    wait (reads_done == 16 * 30);
    check(beat_pointer == beats.size(), "every beat taken after the core reset");
    check(line_count == 16, $sformatf("lines after core reset %0d", line_count));
    check(framing_count == 1, "the cut line is discarded");

    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #40_000_000;
    $display("beats %0d of %0d, reads %0d, frame %0d, fills %0d %0d %0d, counts %0d %0d %0d, full %b ready %b", beat_pointer, beats.size(), reads_done, frame_count, stream_fill[0], stream_fill[1], stream_fill[2], stream_count[0], stream_count[1], stream_count[2], buf_bank_full, snap_in_ready);
    $error("watchdog");
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
