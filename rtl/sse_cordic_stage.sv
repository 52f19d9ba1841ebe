module sse_cordic_stage #(
  parameter int STEP = 0,
  parameter int WIDTH = 22,
  parameter int VECTORING = 0,
  parameter int ANGLE = 0,
  parameter int ANGLE_W = 20
) (
  input  logic                      clk,
  input  logic                      enable,
  input  logic [1:0]                mode,
  input  logic [1:0]                given,
  input  logic                      early_up,
  input  logic                      given_next,
  input  logic signed [WIDTH-1:0]   x_in,
  input  logic signed [WIDTH-1:0]   y_in,
  input  logic signed [ANGLE_W-1:0] z_in,
  output logic signed [WIDTH-1:0]   x_out,
  output logic signed [WIDTH-1:0]   y_out,
  output logic signed [ANGLE_W-1:0] z_out,
  output logic [1:0]                directions,
  output logic                      next_up
);

  // mode 0 rotates by the given bits, 1 vectors on the sign of y, 2 follows the sign of z
  localparam logic [1:0] VECTOR = 2'd1;
  localparam logic [1:0] DRIVE = 2'd2;
  localparam int NEXT = STEP + 1;

  function automatic logic signed [ANGLE_W-1:0] arctangent(input int index);
    case (index)
      0: return ANGLE_W'(131072);
      1: return ANGLE_W'(77376);
      2: return ANGLE_W'(40884);
      3: return ANGLE_W'(20753);
      4: return ANGLE_W'(10417);
      5: return ANGLE_W'(5213);
      6: return ANGLE_W'(2607);
      7: return ANGLE_W'(1304);
      8: return ANGLE_W'(652);
      9: return ANGLE_W'(326);
      10: return ANGLE_W'(163);
      11: return ANGLE_W'(81);
      12: return ANGLE_W'(41);
      13: return ANGLE_W'(20);
      14: return ANGLE_W'(10);
      default: return ANGLE_W'(5);
    endcase
  endfunction

  localparam logic signed [ANGLE_W-1:0] ATAN_FIRST = arctangent(STEP);
  localparam logic signed [ANGLE_W-1:0] ATAN_SECOND = arctangent(STEP + 1);

  // Terms round to nearest with ties to even, since a floor biases every update of a factor entry the same
  // way and the error then grows with the dwell. The second micro-rotation takes its terms from the stage's
  // inputs, each rounded on its own (x1 >> NEXT as x >> NEXT less d1 * (y >> FAR)), so that no carry of
  // the first one's sum is needed and both micro-rotations stay one sum of four words.
  localparam int FAR = STEP + NEXT;

  function automatic logic round_up(input logic signed [WIDTH-1:0] value, input int shift);
    logic rest;
    if (shift == 0 || shift >= WIDTH) begin
      return 1'b0;
    end
    rest = 1'b0;
    for (int index = 0; index < shift - 1; index++) begin
      rest |= value[index];
    end
    return value[shift-1] & (value[shift] | rest);
  endfunction

  function automatic logic signed [WIDTH-1:0] shifted(input logic signed [WIDTH-1:0] value, input int shift);
    if (shift >= WIDTH) begin
      return '0;
    end
    return value >>> shift;
  endfunction

  // first micro-rotation, x + x_term + x_carry and y + y_term + y_carry, a subtraction being the complement
  // plus one less the rounding
  logic                    first_up;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic signed [WIDTH-1:0] x_term;
  logic signed [WIDTH-1:0] y_term;
  logic                    x_carry;
  logic                    y_carry;

  assign x_shifted = x_in >>> STEP;
  assign y_shifted = y_in >>> STEP;
  assign x_term = first_up ? ~y_shifted : y_shifted;
  assign y_term = first_up ? x_shifted : ~x_shifted;
  assign x_carry = first_up ^ round_up(y_in, STEP);
  assign y_carry = !first_up ^ round_up(x_in, STEP);

  // second micro-rotation's parts, d1 already applied to the far ones
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic                    x_next_round;
  logic                    y_next_round;
  logic signed [WIDTH-1:0] x_far;
  logic signed [WIDTH-1:0] y_far;
  logic                    x_far_carry;
  logic                    y_far_carry;

  assign x_next = x_in >>> NEXT;
  assign y_next = y_in >>> NEXT;
  assign x_next_round = round_up(x_in, NEXT);
  assign y_next_round = round_up(y_in, NEXT);
  assign x_far = first_up ? shifted(x_in, FAR) : ~shifted(x_in, FAR);
  assign y_far = first_up ? shifted(y_in, FAR) : ~shifted(y_in, FAR);
  assign x_far_carry = !first_up ^ round_up(x_in, FAR);
  assign y_far_carry = !first_up ^ round_up(y_in, FAR);

  // carries of the second micro-rotation, up and down
  logic [1:0] x_up_carry;
  logic [1:0] x_down_carry;
  logic [1:0] y_up_carry;
  logic [1:0] y_down_carry;

  assign x_up_carry = 2'(x_carry) + 2'(!y_next_round) + 2'(!x_far_carry);
  assign x_down_carry = 2'(x_carry) + 2'(y_next_round) + 2'(x_far_carry);
  assign y_up_carry = 2'(y_carry) + 2'(x_next_round) + 2'(!y_far_carry);
  assign y_down_carry = 2'(y_carry) + 2'(!x_next_round) + 2'(y_far_carry);

  logic                    second_up;
  logic signed [WIDTH-1:0] x_second;
  logic signed [WIDTH-1:0] y_second;

  generate
    if (VECTORING != 0) begin : double_step
      logic signed [WIDTH-1:0] y_first_up;
      logic signed [WIDTH-1:0] y_first_down;
      (* keep *) logic signed [WIDTH-1:0] x_up;
      (* keep *) logic signed [WIDTH-1:0] x_down;
      (* keep *) logic signed [WIDTH-1:0] y_up;
      (* keep *) logic signed [WIDTH-1:0] y_down;

      // The four sums are kept as nets because synthesis otherwise moves the late sign select in front of
      // them, which puts a second carry chain back in the path. y1 is formed for both first directions so
      // that its sign does not wait for the first one, and with its term floored so that it does not wait
      // for the rounding either.
      assign y_first_up = y_in + x_shifted;
      assign y_first_down = y_in - x_shifted;
      assign second_up = (mode == VECTOR) ? (first_up ? y_first_up[WIDTH-1] : y_first_down[WIDTH-1]) : given[1];
      assign x_up = x_in + x_term + ~y_next + ~x_far + WIDTH'(x_up_carry);
      assign x_down = x_in + x_term + y_next + x_far + WIDTH'(x_down_carry);
      assign y_up = y_in + y_term + x_next + ~y_far + WIDTH'(y_up_carry);
      assign y_down = y_in + y_term + ~x_next + y_far + WIDTH'(y_down_carry);
      assign x_second = second_up ? x_up : x_down;
      assign y_second = second_up ? y_up : y_down;
    end else begin : single_step
      assign second_up = given[1];
      assign x_second = x_in + x_term + (second_up ? ~y_next : y_next) + (second_up ? ~x_far : x_far)
                      + WIDTH'(second_up ? x_up_carry : x_down_carry);
      assign y_second = y_in + y_term + (second_up ? x_next : ~x_next) + (second_up ? ~y_far : y_far)
                      + WIDTH'(second_up ? y_up_carry : y_down_carry);
    end
  endgenerate

  // The vectoring stage takes its first direction from a register that the stage before loads, so that
  // the mode decode and the sign select are off the path into the wide fan-out of that direction.
  generate
    if (VECTORING != 0) begin : early_direction
      assign first_up = early_up;

      always_ff @(posedge clk) begin
        if (enable) begin
          next_up <= (mode == VECTOR) ? y_second[WIDTH-1] : given_next;
        end
      end
    end else begin : given_direction
      assign first_up = given[0];
      assign next_up = 1'b0;
    end
  endgenerate

  // angle path, accumulating while vectoring and setting the directions in drive mode
  generate
    if (ANGLE != 0) begin : angle_path
      logic                      z_first_up;
      logic                      z_second_up;
      logic signed [ANGLE_W-1:0] z_first_minus;
      logic signed [ANGLE_W-1:0] z_first_plus;
      (* keep *) logic signed [ANGLE_W-1:0] z_up;
      (* keep *) logic signed [ANGLE_W-1:0] z_down;
      logic signed [ANGLE_W-1:0] z_second;

      // Both steps are added at once for each second direction. The sums are kept as nets for the same
      // reason as those of x and y, since the second direction can be the late sign of y1.
      assign z_first_up = (mode == DRIVE) ? !z_in[ANGLE_W-1] : first_up;
      assign z_first_minus = z_in - ATAN_FIRST;
      assign z_first_plus = z_in + ATAN_FIRST;
      assign z_second_up = (mode == DRIVE) ? !(z_first_up ? z_first_minus[ANGLE_W-1] : z_first_plus[ANGLE_W-1]) : second_up;
      assign z_up = z_in + (z_first_up ? -(ATAN_FIRST + ATAN_SECOND) : ATAN_FIRST - ATAN_SECOND);
      assign z_down = z_in + (z_first_up ? -(ATAN_FIRST - ATAN_SECOND) : ATAN_FIRST + ATAN_SECOND);
      assign z_second = z_second_up ? z_up : z_down;

      assign directions = (mode == DRIVE) ? {z_second_up, z_first_up} : {second_up, first_up};

      always_ff @(posedge clk) begin
        if (enable) begin
          z_out <= z_second;
        end
      end
    end else begin : no_angle_path
      assign directions = {second_up, first_up};
      assign z_out = '0;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (enable) begin
      x_out <= x_second;
      y_out <= y_second;
    end
  end

endmodule
