module sse_reset_ctl #(
  parameter int STRETCH_CYCLES = 16,
  parameter int GATE_TAIL_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic snap_port_enable,
  output logic res_port_enable,
  output logic core_reset,
  output logic core_gate_force,
  output logic core_gate_force_next,
  output logic ring_port_enable
);

  logic core_sync_n;
  logic ring_sync_n;
  logic [$clog2(STRETCH_CYCLES)-1:0] stretch_count;
  logic [$clog2(GATE_TAIL_CYCLES)-1:0] tail_count;

  // core domain
  sse_reset_sync u_core_sync (
    .clk(clk),
    .async_reset_n(rst_n),
    .sync_reset_n(core_sync_n)
  );

  // The handshake outputs are masked by synchronizers of their own, placed
  // beside the west and east ports, since one output would have to cross
  // the die to both edges within the port budgets.
  sse_reset_sync u_snap_port_sync (
    .clk(clk),
    .async_reset_n(rst_n),
    .sync_reset_n(snap_port_enable)
  );

  sse_reset_sync u_res_port_sync (
    .clk(clk),
    .async_reset_n(rst_n),
    .sync_reset_n(res_port_enable)
  );

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      core_reset <= 1'b1;
      stretch_count <= '0;
    end else if (core_reset) begin
      stretch_count <= stretch_count + 1'b1;
      if (stretch_count == $clog2(STRETCH_CYCLES)'(STRETCH_CYCLES - 1)) begin
        core_reset <= 1'b0;
      end
    end
  end

  // the root gates stay open for a few cycles after the reset falls, so that
  // every tile pin register behind them also sees it fall. The next value is
  // also an output, for the copies that stand beside the tiles' root gates.
  assign core_gate_force_next = core_reset | (core_gate_force & (tail_count != $clog2(GATE_TAIL_CYCLES)'(GATE_TAIL_CYCLES - 1)));

  always_ff @(posedge clk) begin
    core_gate_force <= core_gate_force_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail_count <= '0;
    end else if (core_gate_force) begin
      tail_count <= tail_count + 1'b1;
    end
  end

  // ring domain
  sse_reset_sync u_ring_sync (
    .clk(ring_clk),
    .async_reset_n(ring_rst_n),
    .sync_reset_n(ring_sync_n)
  );

  assign ring_port_enable = ring_sync_n;

endmodule
