module sse_tile_snap
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int DEPTH = 7
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   frame,
  input  logic                   busy,
  input  logic                   snap_valid,
  input  logic [1:0]             snap_slot,
  input  logic [63:0]            snap_data,
  output logic [DEPTH-1:0]       stage_valid,
  output logic [DEPTH-1:0][1:0]  stage_slot,
  output logic [DEPTH-1:0][63:0] stage_data
);

  logic line_clock;

  // one shift a frame, in the cycle after the frame start reaches the pins
  sse_clock_gate u_gate (
    .clk(clk),
    .enable((frame & (busy | snap_valid)) | reset),
    .test_enable(test_enable),
    .gated_clock(line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= snap_valid;
      for (int index = 1; index < DEPTH; index++) begin
        stage_valid[index] <= stage_valid[index-1];
      end
    end
  end

  always_ff @(posedge line_clock) begin
    stage_slot[0] <= snap_slot;
    stage_data[0] <= snap_data;
    for (int index = 1; index < DEPTH; index++) begin
      stage_slot[index] <= stage_slot[index-1];
      stage_data[index] <= stage_data[index-1];
    end
  end

endmodule
