module sse_bcast
  import sse_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    test_enable,

  input  logic [TILES-1:0][BCAST_W-1:0]           tile_word,
  input  logic [TILES-1:0]                        tile_valid,
  output logic [BCAST_LANES-1:0][BCAST_W-1:0]     lane_word,
  output logic [BCAST_LANES-1:0]                  lane_valid,
  output logic [BCAST_LANES-1:0][BCAST_W-1:0]     lane_word_east,
  output logic [BCAST_LANES-1:0]                  lane_valid_east,

  input  logic [TILES-1:0][63:0]                  xchg_out_data,
  input  logic [TILES-1:0]                        xchg_out_valid,
  output logic [TILES-1:0][63:0]                  xchg_in_left,
  output logic [TILES-1:0][63:0]                  xchg_in_right
);

  logic [TILES-1:0][63:0] xchg_data;

  // Lane registers, one copy for each half of the block, so that no lane
  // net spans its whole width: lane_word feeds tiles 0, 1, 6 and 7 on the
  // west side, lane_word_east feeds tiles 2 to 5 and the vector store. Both
  // copies take the same word in the same cycle.
  for (genvar lane = 0; lane < BCAST_LANES; lane++) begin : g_lane
    logic               source_valid;
    logic [BCAST_W-1:0] source_word;

    assign source_valid = tile_valid[2*lane] | tile_valid[2*lane+1];

    // the schedule never lets both tiles of a pair send in one cycle, so the
    // even tile is simply preferred
    assign source_word = tile_valid[2*lane] ? tile_word[2*lane] : tile_word[2*lane+1];

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic               lane_clock;
      logic [BCAST_W-1:0] copy_word;
      logic               copy_valid;

      sse_clock_gate u_gate (
        .clk(clk),
        .enable(source_valid | reset),
        .test_enable(test_enable),
        .gated_clock(lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        copy_word <= source_word;
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          copy_valid <= 1'b0;
        end else begin
          copy_valid <= source_valid;
        end
      end
    end

    assign lane_word[lane] = g_half[0].copy_word;
    assign lane_valid[lane] = g_half[0].copy_valid;
    assign lane_word_east[lane] = g_half[1].copy_word;
    assign lane_valid_east[lane] = g_half[1].copy_valid;
  end

  // column exchange
  for (genvar tile = 0; tile < TILES; tile++) begin : g_xchg
    logic        xchg_clock;
    logic [63:0] data;

    sse_clock_gate u_gate (
      .clk(clk),
      .enable(xchg_out_valid[tile] | reset),
      .test_enable(test_enable),
      .gated_clock(xchg_clock)
    );

    always_ff @(posedge xchg_clock) begin
      data <= xchg_out_data[tile];
    end

    assign xchg_data[tile] = data;
  end

  // neighbours: left is tile t-1, right is tile t+1
  for (genvar tile = 0; tile < TILES; tile++) begin : g_route
    if (tile == 0) begin : g_first
      assign xchg_in_left[tile] = '0;
    end else begin : g_left
      assign xchg_in_left[tile] = xchg_data[tile-1];
    end

    if (tile == TILES - 1) begin : g_last
      assign xchg_in_right[tile] = '0;
    end else begin : g_right
      assign xchg_in_right[tile] = xchg_data[tile+1];
    end
  end

endmodule
