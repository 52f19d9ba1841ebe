module sse_tile_xbuf #(
  parameter int DEPTH = 7,
  parameter int WIDTH = 42,
  parameter int STAGE_W = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic               capture,
  input  logic               valid_in,
  input  logic [WIDTH-1:0]   data_in,
  input  logic [STAGE_W-1:0] stage,
  output logic               valid_out,
  output logic [WIDTH-1:0]   data_out
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] data;
  logic                        chain_clock;

  sse_clock_gate u_gate (
    .clk(clk),
    .enable(capture | reset),
    .test_enable(test_enable),
    .gated_clock(chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid[0] <= valid_in;
      for (int index = 1; index < DEPTH; index++) begin
        valid[index] <= valid[index-1];
      end
    end
  end

  always_ff @(posedge chain_clock) begin
    data[0] <= data_in;
    for (int index = 1; index < DEPTH; index++) begin
      data[index] <= data[index-1];
    end
  end

  // stage counts from 1
  always_comb begin
    valid_out = 1'b0;
    data_out = data[0];
    for (int index = 0; index < DEPTH; index++) begin
      if (stage == STAGE_W'(index + 1)) begin
        valid_out = valid[index];
        data_out = data[index];
      end
    end
  end

endmodule
