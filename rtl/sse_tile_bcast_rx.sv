module sse_tile_bcast_rx
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int FRAME_CYCLES = frame_cycles(TILE_ENGINES)
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        test_enable,
  input  logic                                        busy,
  input  logic [FRAME_CYCLES-1:0]                     phase,
  input  logic [BCAST_LANES-1:0][BCAST_W-1:0]         lane_word,
  input  logic [BCAST_LANES-1:0]                      lane_valid,
  input  logic [CELLS_PER_TILE-1:0][3:0]              row,
  input  logic [CELLS_PER_TILE-1:0][FRAME_CYCLES-1:0] dir_phase,
  input  logic [CELLS_PER_TILE-1:0]                   dir_previous,
  output logic [CELLS_PER_TILE-1:0][DIR_W-1:0]        dir_word
);

  assign dir_word[1:0] = '0;

  for (genvar position = 2; position < CELLS_PER_TILE; position++) begin : g_position
    logic [DIR_W-1:0] match_word;
    logic [DIR_W-1:0] newest_word;
    logic [DIR_W-1:0] previous_word;
    logic             capture_clock;

    // lane carrying this row's word
    always_comb begin
      match_word = lane_word[0][DIR_W-1:0];
      for (int lane = 0; lane < BCAST_LANES; lane++) begin
        if (lane_valid[lane]
            && lane_word[lane][BCAST_W-1 -: 2] == KIND_QR
            && lane_word[lane][DIR_W +: 4] == row[position]) begin
          match_word = lane_word[lane][DIR_W-1:0];
        end
      end
    end

    // Every frame shifts at the row's arrival phase, also without a word,
    // so that the copy taken at issue always belongs to the right snapshot.
    sse_clock_gate u_gate (
      .clk(clk),
      .enable((busy & (|(phase & dir_phase[position]))) | reset),
      .test_enable(test_enable),
      .gated_clock(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      newest_word <= match_word;
      previous_word <= newest_word;
    end

    assign dir_word[position] = dir_previous[position] ? previous_word : newest_word;
  end

endmodule
