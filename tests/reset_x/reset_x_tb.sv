package reset_x_pkg;
  int gates;
  int unknown_gates;
endpackage

// bound into every clock gate, the tiles' included
module reset_x_gate_probe (
  input logic enable
);

  bit reported;

  initial reset_x_pkg::gates++;

  always @(negedge reset_x_tb.clk) begin
    if (reset_x_tb.checking && !reported && $isunknown(enable)) begin
      string path;
      path = $sformatf("%m");
      reported = 1'b1;
      reset_x_pkg::unknown_gates++;
      $display("UNKNOWN cycle %0d enable of %s", reset_x_tb.cycle, path.substr(0, path.len() - 17));
    end
  end

endmodule

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = sse_pkg::TOP_SCAN_CHAINS;
  localparam real PERIOD_NS = 0.709;
  localparam real HIGH_NS = 0.354;
  localparam real RING_PERIOD_NS = 10.0;

  // clk edges before assertion, in reset, and after release
  localparam int POWER_UP_CYCLES = 20;
  localparam int RESET_CYCLES = 100;
  localparam int CHECK_CYCLES = 800;

  // Checks start at the fourth edge of reset. res_out_last has no reset and is loaded through the
  // output group's gate, which opens on the second edge and passes a known word on the fourth.
  localparam int SETTLE_CYCLES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic checking = 1'b0;
  int cycle;
  wire snap_in_ready;
  wire res_out_valid;
  wire res_out_last;
  wire [63:0] res_out_data;
  wire ring_out;
  wire [SCAN_CHAINS-1:0] scan_out;

  sse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .snap_in_valid(1'b0),
    .snap_in_last(1'b0),
    .snap_in_data(128'd0),
    .snap_in_ready(snap_in_ready),
    .res_out_valid(res_out_valid),
    .res_out_last(res_out_last),
    .res_out_data(res_out_data),
    .res_out_ready(1'b1),
    .ring_in(1'b0),
    .ring_en(1'b0),
    .ring_update(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(PERIOD_NS - HIGH_NS) clk = 1'b1;
      #(HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // outputs, sampled mid-cycle
  string names[4] = '{"snap_in_ready", "res_out_valid", "res_out_last", "ring_out"};
  int first_unknown[4] = '{default: 0};
  int unknown_count[4] = '{default: 0};
  int ready_cycle = 0;
  bit ready_seen;

  always @(negedge clk) begin
    if (checking) begin
      logic [3:0] values;
      values = {ring_out, res_out_last, res_out_valid, snap_in_ready};
      foreach (names[index]) begin
        if ($isunknown(values[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = cycle;
            $display("UNKNOWN cycle %0d %s", cycle, names[index]);
          end
          unknown_count[index]++;
        end
      end
      if (!ready_seen && snap_in_ready === 1'b1) begin
        ready_seen = 1'b1;
        ready_cycle = cycle;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // Cycles are counted from the release edge, so the reset phase has negative numbers.
  initial begin
    int failures;
    int expected_gates;
    bit no_reset;

    no_reset = $test$plusargs("no_core_reset");
    if (!$value$plusargs("gates=%d", expected_gates)) begin
      expected_gates = -1;
    end

    repeat (POWER_UP_CYCLES) @(posedge clk);
    #0.2;
    cycle = -RESET_CYCLES;
    ring_rst_n = 1'b0;
    if (!no_reset) begin
      rst_n = 1'b0;
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
    #0.2;
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #0.2;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    $display("reset released at %.3f ns%s", $realtime, no_reset ? ", rst_n never asserted" : "");
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    failures = 0;
    $display("%14s %8s %12s", "output", "unknown", "first cycle");
    foreach (names[index]) begin
      if (unknown_count[index] > 0) begin
        $display("%14s %8d %12d", names[index], unknown_count[index], first_unknown[index]);
        failures++;
      end else begin
        $display("%14s %8d %12s", names[index], 0, "-");
      end
    end
    $display("clock gates: %0d bound, %0d in the design, %0d with an unknown enable",
             reset_x_pkg::gates, expected_gates, reset_x_pkg::unknown_gates);
    if (ready_seen) begin
      $display("snap_in_ready rose %0d cycles after release", ready_cycle);
    end else begin
      $display("snap_in_ready did not rise within %0d cycles", CHECK_CYCLES);
    end
    if (reset_x_pkg::gates == 0 || reset_x_pkg::gates != expected_gates) begin
      $display("ERROR the bound clock gates do not match the design's count");
      failures++;
    end
    failures += reset_x_pkg::unknown_gates;

    if (failures == 0) begin
      $display("RESET_X PASS cycles %0d to %0d", SETTLE_CYCLES - RESET_CYCLES, CHECK_CYCLES - 1);
    end else begin
      $error("RESET_X FAIL %0d unknown control signals or errors", failures);
    end
    $finish;
  end

endmodule
