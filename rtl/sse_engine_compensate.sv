module sse_engine_compensate #(
  parameter int WIDTH = 22,
  parameter int GUARD = 4,
  parameter int SUM_W = WIDTH + GUARD + 1
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic signed [SUM_W-1:0] bias,
  output logic signed [SUM_W-1:0] scaled
);

  // 1/K for 16 micro-rotations as 2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-12 + 2^-14 + 2^-16 - 2^-20
  logic signed [SUM_W-1:0] extended;
  logic signed [SUM_W-1:0] terms;
  logic signed [SUM_W-1:0] term_rounding;

  assign extended = SUM_W'(value) <<< GUARD;

  // Each term is rounded half up by the bit below its shift. The rounding bias and the pass output's
  // last bit, which breaks ties of the final rounding, join the same sum so that one carry chain remains.
  assign terms = (extended >>> 1) + (extended >>> 3) - (extended >>> 6) - (extended >>> 9) - (extended >>> 12) + (extended >>> 14) + (extended >>> 16) - (extended >>> 20);
  assign term_rounding = SUM_W'(extended[13]) + SUM_W'(extended[15]) - SUM_W'(extended[5]) - SUM_W'(extended[8]) - SUM_W'(extended[11]) - SUM_W'(extended[19]);
  assign scaled = terms + term_rounding + bias + SUM_W'(value[0]);

endmodule
