module sse_vstore_words
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int PAIRS = CHANNELS - 1
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_enable,

  input  logic                                listen,
  input  logic [BCAST_LANES-1:0][BCAST_W-1:0] lane_word,
  input  logic [BCAST_LANES-1:0]              lane_valid,

  input  logic                                clear_even,
  input  logic                                clear_odd,
  output logic [PAIRS-1:0][DIR_W-1:0]         direction,
  output logic                                even_ready,
  output logic                                odd_ready
);

  logic                                lane_clock;
  logic                                table_clock;
  logic [BCAST_LANES-1:0][BCAST_W-1:0] lane_held;
  logic [BCAST_LANES-1:0]              lane_seen;
  logic [BCAST_LANES-1:0]              lane_right;
  logic [PAIRS-1:0]                    write;
  logic [PAIRS-1:0][1:0]               write_lane;
  logic [PAIRS-1:0]                    pick;
  logic [PAIRS-1:0][1:0]               pick_lane;
  logic [BCAST_LANES-1:0][DIR_W-1:0]   lane_late;
  logic [PAIRS-1:0]                    arrived;
  logic [PAIRS-1:0]                    even_mask;

  // The lane registers run while a step waits for its words. Their enable
  // leaves out lane_valid, which comes over a long wire from the centre line.
  sse_clock_gate u_lane_gate (
    .clk(clk),
    .enable(listen | reset),
    .test_enable(test_enable),
    .gated_clock(lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_held <= lane_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_seen <= '0;
    end else begin
      lane_seen <= lane_valid & {BCAST_LANES{listen}};
    end
  end

  for (genvar lane = 0; lane < BCAST_LANES; lane++) begin : g_lane
    assign lane_right[lane] = lane_seen[lane] && lane_held[lane][BCAST_W-1 -: 2] == KIND_RIGHT;
  end

  // right words by pair index, decoded a cycle ahead of the table write
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      write[pair] = 1'b0;
      write_lane[pair] = '0;
      for (int lane = 0; lane < BCAST_LANES; lane++) begin
        if (lane_right[lane] && lane_held[lane][DIR_W +: 4] == 4'(pair)) begin
          write[pair] = 1'b1;
          write_lane[pair] = 2'(lane);
        end
      end
    end
  end

  sse_clock_gate u_table_gate (
    .clk(clk),
    .enable((|lane_right) | (|pick) | clear_even | clear_odd | reset),
    .test_enable(test_enable),
    .gated_clock(table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (reset) begin
      pick <= '0;
    end else begin
      pick <= write;
    end
  end

  always_ff @(posedge table_clock) begin
    pick_lane <= write_lane;
    for (int lane = 0; lane < BCAST_LANES; lane++) begin
      lane_late[lane] <= lane_held[lane][DIR_W-1:0];
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign even_mask[pair] = pair % 2 == 0;

    always_ff @(posedge table_clock) begin
      if (pick[pair]) begin
        direction[pair] <= lane_late[pick_lane[pair]];
      end
    end
  end

  // A step's flags are cleared after its last read. The next words of the same
  // parity belong to the step two on, which is commanded only after that.
  always_ff @(posedge table_clock) begin
    if (reset) begin
      arrived <= '0;
    end else begin
      arrived <= (arrived & ~(even_mask & {PAIRS{clear_even}}) & ~(~even_mask & {PAIRS{clear_odd}})) | pick;
    end
  end

  assign even_ready = &(arrived | ~even_mask);
  assign odd_ready = &(arrived | even_mask);

endmodule
