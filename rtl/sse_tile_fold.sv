module sse_tile_fold
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int ENGINES = TILE_ENGINES,
  parameter int FRAME_CYCLES = frame_cycles(ENGINES),
  parameter int CHAIN_W = 4
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        test_enable,
  input  logic [2:0]                                  tile_id,

  output logic                                        tile_odd,
  output logic [CELLS_PER_TILE-1:0][3:0]              row,
  output logic [CELLS_PER_TILE-1:0]                   use_snap,
  output logic [CELLS_PER_TILE-1:0]                   snap_b,
  output logic [CELLS_PER_TILE-1:0][FRAME_CYCLES-1:0] dir_phase,
  output logic [CELLS_PER_TILE-1:0]                   dir_previous,
  output logic [2:0]                                  diagonal_engine,
  output logic [FRAME_CYCLES-1:0]                     diagonal_phase,
  output logic [CHAIN_W-1:0]                          diagonal_stage
);

  logic                                        tile_odd_next;
  logic [CELLS_PER_TILE-1:0][3:0]              row_next;
  logic [CELLS_PER_TILE-1:0]                   use_snap_next;
  logic [CELLS_PER_TILE-1:0]                   snap_b_next;
  logic [CELLS_PER_TILE-1:0][FRAME_CYCLES-1:0] dir_phase_next;
  logic [CELLS_PER_TILE-1:0]                   dir_previous_next;
  logic [2:0]                                  diagonal_engine_next;
  logic [FRAME_CYCLES-1:0]                     diagonal_phase_next;
  logic [CHAIN_W-1:0]                          diagonal_stage_next;
  logic                                        fold_clock;

  // table for the tile in use
  always_comb begin
    tile_odd_next = tile_id[0];
    row_next = '0;
    use_snap_next = '0;
    snap_b_next = '0;
    dir_phase_next = '0;
    dir_previous_next = '0;
    diagonal_engine_next = '0;
    diagonal_phase_next = '0;
    diagonal_stage_next = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_id == 3'(tile)) begin
        for (int position = 0; position < CELLS_PER_TILE; position++) begin
          row_next[position] = 4'(position_row(tile, position));
          use_snap_next[position] = x_source(tile, position) < 0;
          snap_b_next[position] = x_source(tile, position) == SOURCE_SNAP_B;
          if (position >= 2) begin
            dir_phase_next[position] = FRAME_CYCLES'(1) << dir_arrival_phase(tile, position, ENGINES);
            dir_previous_next[position] = dir_takes_previous(tile, position, ENGINES);
          end
        end
        if (tile > 0) begin
          diagonal_engine_next = 3'(position_engine(tile + 1, ENGINES));
          diagonal_phase_next = FRAME_CYCLES'(1) << chain_phase(tile, 1, ENGINES);
          diagonal_stage_next = CHAIN_W'(chain_stage(tile, 1, ENGINES));
        end
      end
    end
  end

  // loaded during reset only, since tile_id never changes
  sse_clock_gate u_gate (
    .clk(clk),
    .enable(reset),
    .test_enable(test_enable),
    .gated_clock(fold_clock)
  );

  always_ff @(posedge fold_clock) begin
    tile_odd <= tile_odd_next;
    row <= row_next;
    use_snap <= use_snap_next;
    snap_b <= snap_b_next;
    dir_phase <= dir_phase_next;
    dir_previous <= dir_previous_next;
    diagonal_engine <= diagonal_engine_next;
    diagonal_phase <= diagonal_phase_next;
    diagonal_stage <= diagonal_stage_next;
  end

endmodule
