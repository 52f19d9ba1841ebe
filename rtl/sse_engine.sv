module sse_engine #(
  parameter int VECTORING = 0,
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  input  logic [2:0]       in_op,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [39:0]      in_x,
  input  logic [32:0]      in_dir,
  input  logic [39:0]      in_aux,
  input  logic [31:0]      in_entry,

  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      out_entry,
  output logic [39:0]      out_x,
  output logic [31:0]      out_x_entry,
  output logic             out_sat,

  output logic             dir_valid,
  output logic [TAG_W-1:0] dir_tag,
  output logic [32:0]      dir_word,

  output logic             angle_valid,
  output logic [TAG_W-1:0] angle_tag,
  output logic [39:0]      angle_word
);

  localparam int DATA_W = 20;
  localparam int WIDTH = DATA_W + 2;
  localparam int ANGLE_W = 20;
  localparam int GUARD = 4;
  localparam int SUM_W = WIDTH + GUARD + 1;
  localparam int STAGES = 8;
  localparam int LAST = 19;

  localparam logic [2:0] QR_BOUNDARY = 3'd0;
  localparam logic [2:0] QR_INTERNAL = 3'd1;
  localparam logic [2:0] J_ROTATE = 3'd2;
  localparam logic [2:0] J_VECTOR = 3'd3;
  localparam logic [2:0] J_SUM = 3'd4;
  localparam logic [2:0] J_DIFF = 3'd5;
  localparam logic [2:0] J_ANGLE_LEFT = 3'd6;
  localparam logic [2:0] J_ANGLE_RIGHT = 3'd7;

  localparam logic [1:0] ROTATE = 2'd0;
  localparam logic [1:0] VECTOR = 2'd1;
  localparam logic [1:0] DRIVE = 2'd2;

  localparam logic [DATA_W-1:0] DATA_MAX = DATA_W'((1 << (DATA_W - 1)) - 1);
  localparam logic [15:0] ENTRY_MAX = 16'd32767;
  // half of the last place less one, since the compensation adds the pass output's last bit
  localparam logic signed [SUM_W-1:0] DATA_BIAS = SUM_W'((1 << (GUARD - 1)) - 1);
  localparam logic signed [SUM_W-1:0] ENTRY_BIAS = SUM_W'((1 << (GUARD + 1)) - 1);
  localparam logic signed [SUM_W-1:0] WIDE_BIAS = SUM_W'((1 << (GUARD + 3)) - 1);

  // Vectoring loses about 2/64 of an entry of the boundary's new magnitude on average, because the x
  // increments of the last micro-rotations are below half a unit and round to zero.
  localparam logic signed [SUM_W-1:0] BOUNDARY_BIAS = ENTRY_BIAS + SUM_W'(2);
  localparam logic signed [ANGLE_W-1:0] ANGLE_PI = {1'b1, {(ANGLE_W - 1){1'b0}}};

  // The rounded result passes each limit at one value of the pass output, so the saturation flags compare
  // the pass output and need not wait for the compensated sum. tests/unit/engine/check_limits.py derives
  // these values from the model and must be run again after a change to the compensation or rounding.
  localparam logic signed [WIDTH-1:0] DATA_HIGH = WIDTH'(863376);
  localparam logic signed [WIDTH-1:0] DATA_LOW = -WIDTH'(863376);
  localparam logic signed [WIDTH-1:0] ENTRY_HIGH = WIDTH'(215841);
  localparam logic signed [WIDTH-1:0] ENTRY_LOW = -WIDTH'(215841);
  localparam logic signed [WIDTH-1:0] WIDE_HIGH = WIDTH'(863364);
  localparam logic signed [WIDTH-1:0] WIDE_LOW = -WIDTH'(863364);

  function automatic logic [1:0] beyond(
    input logic signed [WIDTH-1:0] value,
    input logic signed [WIDTH-1:0] high,
    input logic signed [WIDTH-1:0] low
  );
    return {value >= high, value <= low};
  endfunction

  // the bias of the rounding is already in the sum, so these only shift and clamp
  function automatic logic [DATA_W:0] limit_data(input logic signed [SUM_W-1:0] total, input logic [1:0] over);
    if (over[1]) begin
      return {1'b1, DATA_MAX};
    end
    if (over[0]) begin
      return {1'b1, -DATA_MAX};
    end
    return {1'b0, total[GUARD+DATA_W-1:GUARD]};
  endfunction

  // entries of J_ROTATE carry 4 fraction bits on the datapath, the others 2
  function automatic logic [16:0] limit_entry(input logic signed [SUM_W-1:0] total, input logic wide, input logic [1:0] over);
    if (over[1]) begin
      return {1'b1, ENTRY_MAX};
    end
    if (over[0]) begin
      return {1'b1, -ENTRY_MAX};
    end
    return {1'b0, wide ? total[GUARD+19:GUARD+4] : total[GUARD+17:GUARD+2]};
  endfunction

  function automatic logic supported(input logic [2:0] op);
    return VECTORING != 0 || op == QR_INTERNAL || op == J_ROTATE;
  endfunction

  function automatic logic [1:0] phase_mode(input logic [2:0] op);
    case (op)
      QR_BOUNDARY, J_VECTOR, J_SUM, J_DIFF: return VECTOR;
      J_ANGLE_LEFT, J_ANGLE_RIGHT: return DRIVE;
      default: return ROTATE;
    endcase
  endfunction

  function automatic logic [1:0] angle_mode(input logic [2:0] op);
    case (op)
      QR_BOUNDARY: return VECTOR;
      J_ANGLE_LEFT, J_ANGLE_RIGHT: return DRIVE;
      default: return ROTATE;
    endcase
  endfunction

  // pipeline control, stage k loaded at the end of cycle k
  logic [LAST-1:0]    valid;
  logic [2:0]         op [0:LAST-1];
  logic [TAG_W-1:0]   tag [0:LAST-1];
  logic [1:0]         phase_pass_mode [0:STAGES];
  logic [1:0]         angle_pass_mode [0:LAST-2];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-2:0], in_valid && supported(in_op)};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      op[0] <= in_op;
      tag[0] <= in_tag;
      phase_pass_mode[0] <= phase_mode(in_op);
      angle_pass_mode[0] <= angle_mode(in_op);
    end
  end

  generate
    for (genvar k = 1; k < LAST; k++) begin : control
      always_ff @(posedge clk) begin
        if (valid[k-1]) begin
          op[k] <= op[k-1];
          tag[k] <= tag[k-1];
        end
      end
    end

    for (genvar k = 1; k <= STAGES; k++) begin : phase_control
      always_ff @(posedge clk) begin
        if (valid[k-1]) begin
          phase_pass_mode[k] <= phase_pass_mode[k-1];
        end
      end
    end

    for (genvar k = 1; k < LAST - 1; k++) begin : angle_control
      always_ff @(posedge clk) begin
        if (valid[k-1]) begin
          angle_pass_mode[k] <= angle_pass_mode[k-1];
        end
      end
    end
  endgenerate

  // issue registers and the decoded op of the pre-stage
  logic [39:0] x_issue;
  logic [32:0] dir_issue;
  logic [39:0] aux_held;
  logic        scale_issue;
  logic        sum_issue;
  logic        difference_issue;
  logic        moment_issue;
  logic        left_issue;
  logic        vector_issue;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_issue <= in_x;
      dir_issue <= in_dir;
      scale_issue <= in_op == J_ROTATE || in_op == J_VECTOR;
      sum_issue <= in_op == J_SUM;
      difference_issue <= in_op == J_DIFF;
      moment_issue <= in_op == J_VECTOR;
      left_issue <= in_op == J_ANGLE_LEFT;
      vector_issue <= phase_mode(in_op) == VECTOR;
    end
  end

  // operand sum, quadrant step or q negation, angle targets
  logic signed [DATA_W-1:0]  issue_re;
  logic signed [DATA_W-1:0]  issue_im;
  logic signed [DATA_W-1:0]  aux_re;
  logic signed [DATA_W-1:0]  aux_im;
  logic signed [WIDTH-1:0]   shifted_re;
  logic signed [WIDTH-1:0]   shifted_im;
  logic signed [WIDTH-1:0]   addend;
  (* keep *) logic signed [WIDTH-1:0] base_re;
  (* keep *) logic signed [WIDTH-1:0] base_negated;
  logic                      negate;
  logic                      quadrant;
  logic signed [ANGLE_W-1:0] phase_target;
  logic                      phase_quadrant;
  logic signed [ANGLE_W-1:0] phase_start;
  logic signed [ANGLE_W-1:0] half_total;
  logic signed [ANGLE_W-1:0] half_angle;
  logic                      angle_op;
  logic signed [ANGLE_W-1:0] z_start;

  assign issue_re = x_issue[19:0];
  assign issue_im = x_issue[39:20];
  assign aux_re = aux_held[19:0];
  assign aux_im = aux_held[39:20];
  assign shifted_re = scale_issue ? WIDTH'(issue_re) <<< 2 : WIDTH'(issue_re);
  assign shifted_im = scale_issue ? WIDTH'(issue_im) <<< 2 : WIDTH'(issue_im);
  assign addend = (sum_issue || difference_issue) ? WIDTH'(aux_re) : '0;

  // The operand sum and its negation are formed side by side and kept apart, so that the quadrant step
  // selects between two sums instead of negating one.
  assign base_re = shifted_re + (sum_issue ? ~addend : addend) + WIDTH'(sum_issue);
  assign base_negated = ~shifted_re + (sum_issue ? addend : ~addend) + (sum_issue ? WIDTH'(1) : WIDTH'(2));

  assign quadrant = vector_issue && base_re[WIDTH-1];
  assign negate = vector_issue ? base_re[WIDTH-1] : (phase_pass_mode[0] == ROTATE && dir_issue[32]);

  assign phase_target = aux_re - aux_im;
  assign phase_quadrant = phase_target[ANGLE_W-1] ^ phase_target[ANGLE_W-2];
  assign phase_start = {phase_target[ANGLE_W-1] ^ phase_quadrant, phase_target[ANGLE_W-2:0]};
  assign half_total = left_issue ? issue_re + issue_im + ANGLE_PI : issue_re - issue_im + ANGLE_PI;
  assign half_angle = half_total >>> 1;
  assign angle_op = phase_pass_mode[0] == DRIVE;
  assign z_start = angle_op ? phase_start : ((moment_issue && quadrant) ? ANGLE_PI : '0);

  logic signed [WIDTH-1:0]   x_pre;
  logic signed [WIDTH-1:0]   y_pre;
  logic signed [WIDTH-1:0]   y_start;
  logic                      up_pre;
  logic                      up_entry;
  logic signed [ANGLE_W-1:0] z_pre;

  assign y_start = negate ? -shifted_im : shifted_im;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      x_pre <= negate ? base_negated : base_re;
      y_pre <= y_start;
    end
  end

  // each pair of direction bits travels only as far as its micro-rotations, and the
  // vectoring engine carries the pairs it makes on to the direction word
  logic [1:0]                phase_directions [0:STAGES-1];
  logic [1:0]                angle_directions [0:STAGES-1];
  logic [1:0]                phase_given [0:STAGES-1];
  logic [1:0]                angle_given [0:STAGES-1];
  logic [1:0]                angle_given_copy [0:STAGES-1];
  logic                      phase_given_early [0:STAGES];
  logic                      angle_given_early [0:STAGES];
  logic [15:0]               phase_made;
  logic [15:0]               angle_made;
  logic                      quadrant_made;

  assign phase_given_early[STAGES] = 1'b0;
  assign angle_given_early[STAGES] = 1'b0;

  generate
    for (genvar s = 0; s < STAGES; s++) begin : phase_bits
      logic [1:0] given [1:s+1];

      always_ff @(posedge clk) begin
        if (valid[0]) begin
          given[1] <= dir_issue[16+2*s+1:16+2*s];
        end
      end

      for (genvar k = 2; k <= s + 1; k++) begin : carry
        always_ff @(posedge clk) begin
          if (valid[k-1]) begin
            given[k] <= given[k-1];
          end
        end
      end

      assign phase_given[s] = given[s+1];

      // the first bit one cycle ahead, for the first direction register of the vectoring stage
      if (s > 0) begin : ahead
        assign phase_given_early[s] = given[s][0];
      end else begin : issue
        assign phase_given_early[s] = dir_issue[16];
      end
    end

    for (genvar s = 0; s < STAGES; s++) begin : angle_bits
      logic [1:0] given [1:s+10];

      always_ff @(posedge clk) begin
        if (valid[0]) begin
          given[1] <= dir_issue[2*s+1:2*s];
        end
      end

      for (genvar k = 2; k <= s + 10; k++) begin : carry
        always_ff @(posedge clk) begin
          if (valid[k-1]) begin
            given[k] <= given[k-1];
          end
        end
      end

      // the imaginary pair gets its own copy of the last register, to halve the fanout
      logic [1:0] given_copy;

      always_ff @(posedge clk) begin
        if (valid[s+9]) begin
          given_copy <= given[s+9];
        end
      end

      assign angle_given[s] = given[s+10];
      assign angle_given_early[s] = given[s+9][0];
      assign angle_given_copy[s] = given_copy;
    end

    if (VECTORING != 0) begin : made_bits
      logic quadrant_carry [1:LAST-1];

      always_ff @(posedge clk) begin
        if (in_valid) begin
          aux_held <= in_aux;
        end
      end

      always_ff @(posedge clk) begin
        if (valid[0]) begin
          z_pre <= z_start;
          quadrant_carry[1] <= angle_op ? phase_quadrant : quadrant;
        end
      end

      for (genvar k = 2; k < LAST; k++) begin : quadrant_pipe
        always_ff @(posedge clk) begin
          if (valid[k-1]) begin
            quadrant_carry[k] <= quadrant_carry[k-1];
          end
        end
      end

      for (genvar s = 0; s < STAGES; s++) begin : phase_pipe
        logic [1:0] made [s+2:LAST-1];

        always_ff @(posedge clk) begin
          if (valid[s+1]) begin
            made[s+2] <= phase_directions[s];
          end
        end

        for (genvar k = s + 3; k < LAST; k++) begin : carry
          always_ff @(posedge clk) begin
            if (valid[k-1]) begin
              made[k] <= made[k-1];
            end
          end
        end

        assign phase_made[2*s+1:2*s] = made[LAST-1];
      end

      for (genvar s = 0; s < STAGES; s++) begin : angle_pipe
        logic [1:0] made [s+11:LAST-1];

        always_ff @(posedge clk) begin
          if (valid[s+10]) begin
            made[s+11] <= angle_directions[s];
          end
        end

        for (genvar k = s + 12; k < LAST; k++) begin : carry
          always_ff @(posedge clk) begin
            if (valid[k-1]) begin
              made[k] <= made[k-1];
            end
          end
        end

        assign angle_made[2*s+1:2*s] = made[LAST-1];
      end

      assign quadrant_made = quadrant_carry[LAST-1];
    end else begin : no_made_bits
      assign aux_held = '0;
      assign z_pre = '0;
      assign phase_made = '0;
      assign angle_made = '0;
      assign quadrant_made = 1'b0;
    end
  endgenerate

  // phase pass
  logic signed [WIDTH-1:0]   x_phase [0:STAGES];
  logic signed [WIDTH-1:0]   y_phase [0:STAGES];
  logic signed [ANGLE_W-1:0] z_phase [0:STAGES];
  logic                      up_phase [0:STAGES];

  assign x_phase[0] = x_pre;
  assign y_phase[0] = y_pre;
  assign z_phase[0] = z_pre;
  assign up_phase[0] = up_pre;

  generate
    for (genvar s = 0; s < STAGES; s++) begin : phase_pass
      sse_cordic_stage #(
        .STEP(2 * s),
        .WIDTH(WIDTH),
        .VECTORING(VECTORING),
        .ANGLE(VECTORING),
        .ANGLE_W(ANGLE_W)
      ) u_stage (
        .clk(clk),
        .enable(valid[s+1]),
        .mode(phase_pass_mode[s+1]),
        .given(phase_given[s]),
        .early_up(up_phase[s]),
        .given_next(phase_given_early[s+1]),
        .x_in(x_phase[s]),
        .y_in(y_phase[s]),
        .z_in(z_phase[s]),
        .x_out(x_phase[s+1]),
        .y_out(y_phase[s+1]),
        .z_out(z_phase[s+1]),
        .directions(phase_directions[s]),
        .next_up(up_phase[s+1])
      );
    end
  endgenerate

  // phase compensation, factor entry in, angle word out
  logic signed [SUM_W-1:0] phase_re_total;
  logic signed [SUM_W-1:0] phase_im_total;
  logic [DATA_W:0]         phase_re;
  logic [DATA_W:0]         phase_im;
  logic                    phase_sat;
  logic                    wide_entry;
  logic signed [WIDTH-1:0] entry_re;
  logic signed [WIDTH-1:0] entry_im;

  sse_engine_compensate #(.WIDTH(WIDTH), .GUARD(GUARD)) u_phase_re (
    .value(x_phase[STAGES]),
    .bias(DATA_BIAS),
    .scaled(phase_re_total)
  );

  sse_engine_compensate #(.WIDTH(WIDTH), .GUARD(GUARD)) u_phase_im (
    .value(y_phase[STAGES]),
    .bias(DATA_BIAS),
    .scaled(phase_im_total)
  );

  assign phase_re = limit_data(phase_re_total, beyond(x_phase[STAGES], DATA_HIGH, DATA_LOW));
  assign phase_im = limit_data(phase_im_total, beyond(y_phase[STAGES], DATA_HIGH, DATA_LOW));
  assign phase_sat = phase_re[DATA_W] || (op[9] != QR_BOUNDARY && phase_im[DATA_W]);
  assign wide_entry = op[9] == J_ROTATE;
  assign entry_re = wide_entry ? WIDTH'($signed(in_entry[15:0])) <<< 4 : WIDTH'($signed(in_entry[15:0])) <<< 2;
  assign entry_im = wide_entry ? WIDTH'($signed(in_entry[31:16])) <<< 4 : WIDTH'($signed(in_entry[31:16])) <<< 2;

  logic signed [WIDTH-1:0]   u_first [0:STAGES];
  logic signed [WIDTH-1:0]   v_first [0:STAGES];
  logic signed [WIDTH-1:0]   u_second [0:STAGES];
  logic signed [WIDTH-1:0]   v_second [0:STAGES];
  logic signed [ANGLE_W-1:0] z_angle [0:STAGES];
  logic                      up_angle [0:STAGES];
  logic                      sat_field [10:LAST-1];

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      u_first[0] <= entry_re;
      v_first[0] <= WIDTH'($signed(phase_re[DATA_W-1:0]));
      u_second[0] <= entry_im;
      v_second[0] <= WIDTH'($signed(phase_im[DATA_W-1:0]));
      sat_field[10] <= phase_sat;
    end
  end

  assign up_angle[0] = up_entry;

  // first direction registers of the two passes in the vectoring engine
  generate
    if (VECTORING != 0) begin : first_directions
      always_ff @(posedge clk) begin
        if (valid[0]) begin
          up_pre <= (phase_pass_mode[0] == VECTOR) ? y_start[WIDTH-1] : dir_issue[16];
        end
      end

      always_ff @(posedge clk) begin
        if (valid[9]) begin
          up_entry <= (angle_pass_mode[9] == VECTOR) ? phase_re[DATA_W-1] : angle_given_early[0];
        end
      end
    end else begin : no_first_directions
      assign up_pre = 1'b0;
      assign up_entry = 1'b0;
    end
  endgenerate

  generate
    if (VECTORING != 0) begin : angle_path
      logic signed [ANGLE_W-1:0] half [1:9];
      logic                      angle_ready;
      logic [TAG_W-1:0]          angle_tag_held;
      logic [39:0]               angle_held;

      always_ff @(posedge clk) begin
        if (valid[0]) begin
          half[1] <= half_angle;
        end
      end

      for (genvar k = 2; k <= 9; k++) begin : half_carry
        always_ff @(posedge clk) begin
          if (valid[k-1]) begin
            half[k] <= half[k-1];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (valid[9]) begin
          z_angle[0] <= half[9];
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          angle_ready <= 1'b0;
        end else begin
          angle_ready <= valid[9] && (op[9] == J_VECTOR || op[9] == J_SUM || op[9] == J_DIFF);
        end
      end

      always_ff @(posedge clk) begin
        if (valid[9]) begin
          angle_tag_held <= tag[9];
          angle_held <= {z_phase[STAGES], phase_re[DATA_W-1:0]};
        end
      end

      assign angle_valid = angle_ready;
      assign angle_tag = angle_tag_held;
      assign angle_word = angle_held;
    end else begin : no_angle_path
      assign z_angle[0] = '0;
      assign angle_valid = 1'b0;
      assign angle_tag = '0;
      assign angle_word = '0;
    end
  endgenerate

  // angle pass, only the real pair can vector
  generate
    for (genvar s = 0; s < STAGES; s++) begin : angle_pass
      sse_cordic_stage #(
        .STEP(2 * s),
        .WIDTH(WIDTH),
        .VECTORING(VECTORING),
        .ANGLE(VECTORING),
        .ANGLE_W(ANGLE_W)
      ) u_first_pair (
        .clk(clk),
        .enable(valid[s+10]),
        .mode(angle_pass_mode[s+10]),
        .given(angle_given[s]),
        .early_up(up_angle[s]),
        .given_next(angle_given_early[s+1]),
        .x_in(u_first[s]),
        .y_in(v_first[s]),
        .z_in(z_angle[s]),
        .x_out(u_first[s+1]),
        .y_out(v_first[s+1]),
        .z_out(z_angle[s+1]),
        .directions(angle_directions[s]),
        .next_up(up_angle[s+1])
      );

      sse_cordic_stage #(
        .STEP(2 * s),
        .WIDTH(WIDTH),
        .VECTORING(0),
        .ANGLE(0),
        .ANGLE_W(ANGLE_W)
      ) u_second_pair (
        .clk(clk),
        .enable(valid[s+10]),
        .mode(ROTATE),
        .given(angle_given_copy[s]),
        .early_up(1'b0),
        .given_next(1'b0),
        .x_in(u_second[s]),
        .y_in(v_second[s]),
        .z_in('0),
        .x_out(u_second[s+1]),
        .y_out(v_second[s+1]),
        .z_out(),
        .directions(),
        .next_up()
      );

      always_ff @(posedge clk) begin
        if (valid[s+10]) begin
          sat_field[s+11] <= sat_field[s+10];
        end
      end
    end
  endgenerate

  // direction word straight from the last angle stage
  logic dir_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      dir_ready <= 1'b0;
    end else begin
      dir_ready <= valid[LAST-2] && (op[LAST-2] == QR_BOUNDARY || op[LAST-2] == J_ANGLE_LEFT || op[LAST-2] == J_ANGLE_RIGHT);
    end
  end

  assign dir_valid = dir_ready;
  assign dir_tag = tag[LAST-1];
  assign dir_word = {quadrant_made, phase_made, angle_made};

  // angle compensation, rounding and saturation
  logic                    final_wide;
  logic                    final_boundary;
  logic                    final_internal;
  logic signed [SUM_W-1:0] first_bias;
  logic signed [SUM_W-1:0] second_bias;
  logic signed [SUM_W-1:0] first_re_total;
  logic signed [SUM_W-1:0] first_im_total;
  logic signed [SUM_W-1:0] second_re_total;
  logic signed [SUM_W-1:0] second_im_total;

  assign final_wide = op[LAST-1] == J_ROTATE;
  assign final_boundary = op[LAST-1] == QR_BOUNDARY;
  assign final_internal = op[LAST-1] == QR_INTERNAL;
  assign first_bias = final_wide ? WIDE_BIAS : final_boundary ? BOUNDARY_BIAS : ENTRY_BIAS;
  assign second_bias = final_wide ? WIDE_BIAS : DATA_BIAS;

  sse_engine_compensate #(.WIDTH(WIDTH), .GUARD(GUARD)) u_first_re (
    .value(u_first[STAGES]),
    .bias(first_bias),
    .scaled(first_re_total)
  );

  sse_engine_compensate #(.WIDTH(WIDTH), .GUARD(GUARD)) u_first_im (
    .value(u_second[STAGES]),
    .bias(first_bias),
    .scaled(first_im_total)
  );

  sse_engine_compensate #(.WIDTH(WIDTH), .GUARD(GUARD)) u_second_re (
    .value(v_first[STAGES]),
    .bias(second_bias),
    .scaled(second_re_total)
  );

  sse_engine_compensate #(.WIDTH(WIDTH), .GUARD(GUARD)) u_second_im (
    .value(v_second[STAGES]),
    .bias(second_bias),
    .scaled(second_im_total)
  );

  logic [16:0]     first_re;
  logic [16:0]     first_im;
  logic [DATA_W:0] second_re;
  logic [DATA_W:0] second_im;
  logic [16:0]     second_re_entry;
  logic [16:0]     second_im_entry;
  logic [1:0]      first_re_over;
  logic [1:0]      first_im_over;
  logic            first_sat;
  logic            second_sat;

  assign first_re_over = final_wide ? beyond(u_first[STAGES], WIDE_HIGH, WIDE_LOW) : beyond(u_first[STAGES], ENTRY_HIGH, ENTRY_LOW);
  assign first_im_over = final_wide ? beyond(u_second[STAGES], WIDE_HIGH, WIDE_LOW) : beyond(u_second[STAGES], ENTRY_HIGH, ENTRY_LOW);
  assign first_re = limit_entry(first_re_total, final_wide, first_re_over);
  assign first_im = limit_entry(first_im_total, final_wide, first_im_over);
  assign second_re = limit_data(second_re_total, beyond(v_first[STAGES], DATA_HIGH, DATA_LOW));
  assign second_im = limit_data(second_im_total, beyond(v_second[STAGES], DATA_HIGH, DATA_LOW));
  assign second_re_entry = limit_entry(second_re_total, 1'b1, beyond(v_first[STAGES], WIDE_HIGH, WIDE_LOW));
  assign second_im_entry = limit_entry(second_im_total, 1'b1, beyond(v_second[STAGES], WIDE_HIGH, WIDE_LOW));
  assign first_sat = first_re[16] || (!final_boundary && first_im[16]);
  assign second_sat = (final_internal && (second_re[DATA_W] || second_im[DATA_W])) || (final_wide && (second_re_entry[16] || second_im_entry[16]));

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[LAST-1] && (final_boundary || final_internal || final_wide);
    end
  end

  always_ff @(posedge clk) begin
    if (valid[LAST-1]) begin
      out_tag <= tag[LAST-1];
      out_entry <= {final_boundary ? 16'd0 : first_im[15:0], first_re[15:0]};
      out_x <= {second_im[DATA_W-1:0], second_re[DATA_W-1:0]};
      out_x_entry <= {second_im_entry[15:0], second_re_entry[15:0]};
      out_sat <= sat_field[LAST-1] || first_sat || second_sat;
    end
  end

endmodule
