module sse_tile_control
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int ENGINES = TILE_ENGINES,
  parameter int FRAME_CYCLES = frame_cycles(ENGINES)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    frame,
  input  logic                    snap_valid,
  input  logic                    jacobi,
  output logic [FRAME_CYCLES-1:0] phase,
  output logic                    busy
);

  localparam int BUSY_CYCLES = (16 * row_period(ENGINES) + internal_offset(ENGINES) + 2)
                             * FRAME_CYCLES + ENGINE_X_DELAY;
  localparam int BUSY_W = $clog2(BUSY_CYCLES + 1);

  logic [BUSY_W-1:0] busy_count;

  // One-hot cycle of the frame. The frame start reaches the pins in cycle 1
  // of the frame, so the phase restarts at 2.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= FRAME_CYCLES'(1);
    end else if (frame) begin
      phase <= FRAME_CYCLES'(1) << (2 % FRAME_CYCLES);
    end else begin
      phase <= {phase[FRAME_CYCLES-2:0], phase[FRAME_CYCLES-1]};
    end
  end

  // busy until the last snapshot has left every row and chain
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_count <= '0;
    end else if (snap_valid & frame) begin
      busy_count <= BUSY_W'(BUSY_CYCLES);
    end else if (busy_count != '0) begin
      busy_count <= busy_count - BUSY_W'(1);
    end
  end

  assign busy = (busy_count != '0) | jacobi;

endmodule
