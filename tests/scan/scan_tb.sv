module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = sse_pkg::TOP_SCAN_CHAINS;
  localparam int RING_CHAIN = SCAN_CHAINS - 1;
  localparam real PERIOD_NS = 10.0;

  // bits shifted beyond the longest chain, every one of them compared on every chain
  localparam int PATTERN_BITS = 80;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire snap_in_ready;
  wire res_out_valid;
  wire res_out_last;
  wire [63:0] res_out_data;
  wire ring_out;

  sse_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .snap_in_valid(1'b0),
    .snap_in_last(1'b0),
    .snap_in_data(128'd0),
    .snap_in_ready(snap_in_ready),
    .res_out_valid(res_out_valid),
    .res_out_last(res_out_last),
    .res_out_data(res_out_data),
    .res_out_ready(1'b0),
    .ring_in(1'b0),
    .ring_en(1'b0),
    .ring_update(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table
  int lengths[SCAN_CHAINS];
  bit inverted[SCAN_CHAINS];

  function automatic bit read_table();
    string path;
    int handle;
    int chain;
    int length;
    int invert;
    int count;
    bit seen[SCAN_CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR no +chains=FILE given");
      return 0;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", path);
      return 0;
    end
    while ($fscanf(handle, "%d %d %d\n", chain, length, invert) == 3) begin
      if (chain < 0 || chain >= SCAN_CHAINS || seen[chain] || length < 1) begin
        $display("ERROR bad line for chain %0d in %s", chain, path);
        $fclose(handle);
        return 0;
      end
      seen[chain] = 1'b1;
      lengths[chain] = length;
      inverted[chain] = invert[0];
      count++;
    end
    if (!$feof(handle)) begin
      $display("ERROR unparsed line in %s after %0d chains", path, count);
      $fclose(handle);
      return 0;
    end
    $fclose(handle);
    if (count != SCAN_CHAINS) begin
      $display("ERROR %s gives %0d chains, the top has %0d", path, count, SCAN_CHAINS);
      return 0;
    end
    return 1;
  endfunction

  // One pseudo-random stream a chain, so that no two chains and no two offsets of one chain look alike.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] seed(int chain);
    return 32'h2545_f491 ^ (32'(chain + 1) * 32'h9e37_79b9);
  endfunction

  // Both clocks run together at the shift period. Inputs change and outputs are sampled mid-cycle.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  end

  logic [31:0] state[SCAN_CHAINS];
  bit stream[SCAN_CHAINS][$];
  logic observed[SCAN_CHAINS][$];

  // the lag and polarity that explain every observed bit from the lag on, or -1
  function automatic int observed_length(int chain, output bit polarity);
    int total = observed[chain].size();
    for (int lag = 0; lag + 16 <= total; lag++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int cycle = lag; cycle < total && match; cycle++) begin
          match = observed[chain][cycle] === (stream[chain][cycle - lag] ^ flip[0]);
        end
        if (match) begin
          polarity = flip[0];
          return lag;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;
    int checked;
    int mismatches;
    int unknown;
    int first_bad;
    realtime started;

    if (!read_table()) begin
      $error("SCAN_SHIFT FAIL no chain table");
      $finish;
    end
    longest = 0;
    foreach (lengths[chain]) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      state[chain] = seed(chain);
    end
    cycles = longest + PATTERN_BITS;

    // shift
    started = $realtime;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        stream[chain].push_back(state[chain][31]);
        scan_in[chain] = state[chain][31];
        state[chain] = next_state(state[chain]);
      end
      @(negedge clk);
    end
    $display("shifted %0d cycles at %.1f ns, chain %0d on ring_clk", cycles, PERIOD_NS, RING_CHAIN);

    // compare: the bit taken before edge k leaves the last of L flops after edge k + L
    failed = 0;
    $display("%5s %7s %9s %8s %10s %8s  %s", "chain", "length", "polarity", "checked", "mismatches", "unknown",
             "result");
    foreach (lengths[chain]) begin
      checked = 0;
      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = stream[chain][cycle - lengths[chain]] ^ inverted[chain];
        checked++;
        if (observed[chain][cycle] !== expected) begin
          mismatches++;
          unknown += $isunknown(observed[chain][cycle]);
          if (first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end
      if (mismatches == 0 && checked >= PATTERN_BITS) begin
        $display("%5d %7d %9s %8d %10d %8d  pass", chain, lengths[chain], inverted[chain] ? "inverted" : "true",
                 checked, 0, 0);
      end else begin
        int lag;
        bit polarity;
        lag = observed_length(chain, polarity);
        failed++;
        $display("%5d %7d %9s %8d %10d %8d  FAIL from cycle %0d, %s", chain, lengths[chain],
                 inverted[chain] ? "inverted" : "true", checked, mismatches, unknown, first_bad,
                 lag < 0 ? "no length explains the output"
                         : $sformatf("output fits %0d flops, %s", lag, polarity ? "inverted" : "true"));
      end
    end

    if (failed == 0) begin
      $display("SCAN_SHIFT PASS %0d chains, longest %0d flops", SCAN_CHAINS, longest);
    end else begin
      $error("SCAN_SHIFT FAIL %0d of %0d chains", failed, SCAN_CHAINS);
    end
    $finish;
  end

endmodule
