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
  input  logic signed [WIDTH-1:0]   x_in,
  input  logic signed [WIDTH-1:0]   y_in,
  input  logic signed [ANGLE_W-1:0] z_in,
  output logic signed [WIDTH-1:0]   x_out,
  output logic signed [WIDTH-1:0]   y_out,
  output logic signed [ANGLE_W-1:0] z_out,
  output logic [1:0]                directions
);

  // mode 0 rotates by the given bits, 1 vectors on the sign of y, 2 follows the sign of z
  localparam logic [1:0] VECTOR = 2'd1;
  localparam logic [1:0] DRIVE = 2'd2;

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

  logic                     first_up;
  logic signed [WIDTH-1:0]  x_first;
  logic signed [WIDTH-1:0]  y_first;
  logic                     second_up;
  logic signed [WIDTH-1:0]  x_second;
  logic signed [WIDTH-1:0]  y_second;
  logic [1:0]               chosen;

  // first micro-rotation, direction known at the start of the cycle
  assign first_up = (mode == VECTOR && VECTORING != 0) ? y_in[WIDTH-1] : given[0];
  assign x_first = first_up ? x_in - (y_in >>> STEP) : x_in + (y_in >>> STEP);
  assign y_first = first_up ? y_in + (x_in >>> STEP) : y_in - (x_in >>> STEP);

  // second micro-rotation
  generate
    if (VECTORING != 0) begin : double_step
      logic signed [WIDTH-1:0] x_up;
      logic signed [WIDTH-1:0] y_up;
      logic signed [WIDTH-1:0] x_down;
      logic signed [WIDTH-1:0] y_down;

      // both directions are computed, the sign of the first result selects
      assign x_up = x_first - (y_first >>> (STEP + 1));
      assign y_up = y_first + (x_first >>> (STEP + 1));
      assign x_down = x_first + (y_first >>> (STEP + 1));
      assign y_down = y_first - (x_first >>> (STEP + 1));
      assign second_up = (mode == VECTOR) ? y_first[WIDTH-1] : given[1];
      assign x_second = second_up ? x_up : x_down;
      assign y_second = second_up ? y_up : y_down;
    end else begin : single_step
      assign second_up = given[1];
      assign x_second = second_up ? x_first - (y_first >>> (STEP + 1)) : x_first + (y_first >>> (STEP + 1));
      assign y_second = second_up ? y_first + (x_first >>> (STEP + 1)) : y_first - (x_first >>> (STEP + 1));
    end
  endgenerate

  // angle path, accumulating while vectoring and setting the directions in drive mode
  generate
    if (ANGLE != 0) begin : angle_path
      logic                      z_first_up;
      logic signed [ANGLE_W-1:0] z_first;
      logic                      z_second_up;
      logic signed [ANGLE_W-1:0] z_second;
      logic signed [ANGLE_W-1:0] z_up;
      logic signed [ANGLE_W-1:0] z_down;

      assign z_first_up = (mode == DRIVE) ? !z_in[ANGLE_W-1] : first_up;
      assign z_first = z_first_up ? z_in - ATAN_FIRST : z_in + ATAN_FIRST;
      assign z_up = z_first - ATAN_SECOND;
      assign z_down = z_first + ATAN_SECOND;
      assign z_second_up = (mode == DRIVE) ? !z_first[ANGLE_W-1] : second_up;
      assign z_second = z_second_up ? z_up : z_down;
      assign chosen = (mode == DRIVE) ? {z_second_up, z_first_up} : {second_up, first_up};

      always_ff @(posedge clk) begin
        if (enable) begin
          z_out <= z_second;
        end
      end
    end else begin : no_angle_path
      assign chosen = {second_up, first_up};
      assign z_out = '0;
    end
  endgenerate

  assign directions = chosen;

  always_ff @(posedge clk) begin
    if (enable) begin
      x_out <= x_second;
      y_out <= y_second;
    end
  end

endmodule
