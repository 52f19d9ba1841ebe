`timescale 1ps/1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clock;
  logic [7:0] count = '0;
  logic [7:0] plain_copy = '0;
  logic [7:0] gated_copy = '0;
  int gated_edges = 0;
  int enabled_edges = 0;
  int checked_edges = 0;
  int failures = 0;

  always begin
    #354 clk = 1'b1;
    #355 clk = 1'b0;
  end

  sse_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  // a flop on the gated clock must take the same value as one on clk
  always_ff @(posedge clk) begin
    count <= count + 1'b1;
    plain_copy <= count;
  end

  always_ff @(posedge gated_clock) begin
    gated_copy <= count;
    gated_edges <= gated_edges + 1;
  end

  always_ff @(posedge clk) begin
    enable <= ($urandom_range(0, 2) == 0);
    if (enable || test_enable) begin
      enabled_edges <= enabled_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (gated_edges > 0 && gated_copy != plain_copy && gated_edges != checked_edges) begin
      failures++;
    end
    checked_edges = gated_edges;
  end

  initial begin
    repeat (400) @(posedge clk);
    @(negedge clk);
    test_enable = 1'b1;
    repeat (50) @(posedge clk);
    #1;
    if (gated_edges != enabled_edges) begin
      $error("gated edges %0d, enabled cycles %0d", gated_edges, enabled_edges);
      failures++;
    end
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d", failures);
    end
    $finish;
  end

endmodule
