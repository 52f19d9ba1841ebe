module sse_engine_compensate #(
  parameter int WIDTH = 22,
  parameter int GUARD = 4,
  parameter int SUM_W = WIDTH + GUARD + 1
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic signed [SUM_W-1:0] bias,
  output logic signed [SUM_W-1:0] scaled
);

  // 1/K for 16 micro-rotations as 2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-12 + 2^-14 + 2^-16 - 2^-20,
  // the rounding bias joins the same sum so that one carry chain remains
  logic signed [SUM_W-1:0] extended;

  assign extended = SUM_W'(value) <<< GUARD;
  assign scaled = (extended >>> 1) + (extended >>> 3) - (extended >>> 6) - (extended >>> 9) - (extended >>> 12) + (extended >>> 14) + (extended >>> 16) - (extended >>> 20) + bias;

endmodule
