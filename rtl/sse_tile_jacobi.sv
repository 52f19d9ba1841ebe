module sse_tile_jacobi
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int ENGINES = TILE_ENGINES,
  parameter int TAG_W = 16
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_enable,
  input  logic                                jacobi,
  input  logic [15:0]                         command,
  input  logic [2:0]                          tile_id,

  input  logic [BCAST_LANES-1:0][BCAST_W-1:0] lane_word,
  input  logic [BCAST_LANES-1:0]              lane_valid,
  input  logic [63:0]                         xchg_left,
  input  logic [63:0]                         xchg_right,

  output logic [1:0]                          slot,
  output logic [1:0][4:0]                     read_position,
  input  logic [1:0][31:0]                    read_data,
  output logic [1:0][4:0]                     send_position,
  input  logic [1:0][31:0]                    send_data,

  output logic [1:0]                          issue_valid,
  output logic [1:0][2:0]                     issue_op,
  output logic [1:0][TAG_W-1:0]               issue_tag,
  output logic [1:0][2*DATA_W-1:0]            issue_x,
  output logic [1:0][DIR_W-1:0]               issue_dir,
  output logic [2*DATA_W-1:0]                 issue_aux,
  output logic [1:0]                          entry_valid,
  output logic [1:0][31:0]                    entry_value,

  input  logic [1:0]                          out_valid,
  input  logic [1:0][TAG_W-1:0]               out_tag,
  input  logic [1:0][31:0]                    out_x_entry,
  input  logic                                angle_valid,
  input  logic [TAG_W-1:0]                    angle_tag,
  input  logic [2*DATA_W-1:0]                 angle_word,

  output logic [3:0]                          pair_row,
  output logic                                xchg_valid,
  output logic [63:0]                         xchg_data,
  output logic [1:0][DATA_W-1:0]              magnitude
);

  localparam int LEFT_START = jacobi_left_start(ENGINES);
  localparam int SEND_START = jacobi_send_start(ENGINES);
  localparam int STEP_CYCLES = jacobi_step_cycles(ENGINES);
  localparam int COUNT_W = 8;

  localparam logic [2:0] OP_ROTATE = 3'd2;
  localparam logic [2:0] OP_VECTOR = 3'd3;
  localparam logic [2:0] OP_SUM = 3'd4;
  localparam logic [2:0] OP_DIFF = 3'd5;
  localparam logic [2:0] OP_LEFT = 3'd6;
  localparam logic [2:0] OP_RIGHT = 3'd7;

  // roles of a tile in a step
  localparam logic [1:0] ROLE_NONE = 2'd0;
  localparam logic [1:0] ROLE_LOWER = 2'd1;
  localparam logic [1:0] ROLE_UPPER = 2'd2;
  localparam logic [1:0] ROLE_INTERNAL = 2'd3;

  // angle registers, named by the tag of the op that fills them
  localparam logic [2:0] ANGLE_A = 3'd0;
  localparam logic [2:0] ANGLE_B = 3'd1;
  localparam logic [2:0] ANGLE_D = 3'd2;
  localparam logic [2:0] ANGLE_S = 3'd3;
  localparam logic [2:0] ANGLE_T = 3'd4;
  localparam logic [2:0] ANGLE_MAG0 = 3'd5;
  localparam logic [2:0] ANGLE_MAG1 = 3'd6;

  // a value an op takes or sends: a slot entry or the held second result
  typedef struct packed {
    logic       valid;
    logic       held;
    logic [4:0] position;
  } operand_t;

  // a place in one of the step's lists, worked out a cycle ahead
  typedef struct packed {
    logic       in_list;
    logic       first_part;
    logic       side_b;
    logic [4:0] row;
    logic       held;
    logic       first_holder;
  } plan_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] op;
    logic       x_from_slot;
    logic       x_from_partner;
    logic [4:0] x_position;
    operand_t   entry;
    logic       entry_from_partner;
    logic [1:0] dir_source;
    logic [2:0] dir_index;
    logic [TAG_W-1:0] tag;
  } op_t;

  // step state
  logic                 active;
  logic                 command_valid;
  logic [1:0]           kind;
  logic [COUNT_W-1:0]   count;
  logic                 parity;
  logic [1:0]           role;
  logic [4:0]           left_a_count;
  logic [4:0]           left_count;
  logic [4:0]           first_list;
  logic [4:0]           tile_row;
  logic [4:0]           tile_row_less;
  logic [4:0]           tile_plus_two;
  logic [4:0]           tile_plus_three;
  logic [4:0]           last_row_b;
  logic [4:0]           last_row_b_less;
  logic [4:0]           list_length;
  logic [3:0]           first_row;
  logic [3:0]           second_row;
  logic [4:0]           left_index;
  logic [4:0]           first_index;
  logic [4:0]           second_index;
  logic [4:0]           send_index;
  logic [1:0][4:0]      left_offset;
  logic [1:0][4:0]      first_offset;
  logic [1:0][4:0]      second_offset;
  logic [1:0][4:0]      send_offset;
  logic [1:0][4:0]      left_offset_start;
  logic [1:0][4:0]      list_offset_start;
  logic                 left_window;
  logic                 first_window;
  logic                 second_window;
  logic                 send_window;
  plan_t [1:0]          left_plan;
  plan_t [1:0]          first_plan;
  plan_t [1:0]          second_plan;
  plan_t [1:0]          send_plan;
  logic                 state_clock;

  // pair angles and the held second result
  logic [2*DATA_W-1:0]  angle_a;
  logic [2*DATA_W-1:0]  angle_b;
  logic [2*DATA_W-1:0]  angle_d;
  logic [DATA_W-1:0]    angle_s;
  logic [DATA_W-1:0]    angle_t;
  logic [31:0]          held;
  logic                 result_clock;
  logic [63:0]          partner;

  // words of the step
  logic [BCAST_LANES-1:0]             lane_left;
  logic [BCAST_LANES-1:0]             lane_first;
  logic [BCAST_LANES-1:0]             lane_second;
  logic [BCAST_LANES-1:0][2:0]        lane_pair;
  logic [BCAST_LANES-1:0][DIR_W-1:0]  lane_dir;
  logic [7:0][DIR_W-1:0]              left_word;
  logic [1:0][DIR_W-1:0]              right_word;
  logic                               word_clock;

  // ops in flight
  op_t [1:0]            loaded;
  operand_t [1:0][ENGINE_FACTOR_DELAY-1:0] entry_line;
  logic [1:0][ENGINE_FACTOR_DELAY-1:0]     partner_line;

  // exchange
  logic [1:0] send_valid;
  logic [1:0] send_held;
  logic       xchg_clock;

  // position of row r in column t (side a) or column 15-t (side b), with
  // the tile's constants taken from registers
  function automatic logic [4:0] position_of(input logic [4:0] row, input logic side_b);
    if (!side_b) begin
      return (row == tile_row) ? 5'd1 : row + 5'd2;
    end
    return (row == last_row_b) ? 5'd0 : row + tile_plus_two;
  endfunction

  // position of row r + 1
  function automatic logic [4:0] position_after(input logic [4:0] row, input logic side_b);
    if (!side_b) begin
      return (row == tile_row_less) ? 5'd1 : row + 5'd3;
    end
    return (row == last_row_b_less) ? 5'd0 : row + tile_plus_three;
  endfunction

  function automatic logic [2*DATA_W-1:0] widen(input logic [31:0] entry);
    logic [DATA_W-1:0] real_part;
    logic [DATA_W-1:0] imag_part;
    real_part = {{(DATA_W-ENTRY_W-FRAC_W){entry[15]}}, entry[15:0], {FRAC_W{1'b0}}};
    imag_part = {{(DATA_W-ENTRY_W-FRAC_W){entry[31]}}, entry[31:16], {FRAC_W{1'b0}}};
    return {imag_part, real_part};
  endfunction


  assign command_valid = jacobi && command[15:14] != 2'd0;
  assign active = count != '0 || command_valid;

  sse_clock_gate u_state_gate (
    .clk(clk),
    .enable(active | reset),
    .test_enable(test_enable),
    .gated_clock(state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (reset) begin
      count <= '0;
      kind <= '0;
    end else if (command_valid) begin
      count <= COUNT_W'(1);
      kind <= command[15:14];
    end else if (count == COUNT_W'(STEP_CYCLES)) begin
      count <= '0;
    end else if (count != '0) begin
      count <= count + COUNT_W'(1);
    end
  end

  // List indices of the left rotations, the two kinds of right rotations and
  // the sends, two a cycle from the start of each. The offsets are the same
  // indices less the length of the list's first part, negative in that part.
  logic [4:0]      left_index_next;
  logic [4:0]      first_index_next;
  logic [4:0]      second_index_next;
  logic [4:0]      send_index_next;
  logic [1:0][4:0] left_offset_next;
  logic [1:0][4:0] first_offset_next;
  logic [1:0][4:0] second_offset_next;
  logic [1:0][4:0] send_offset_next;

  logic left_restart;
  logic first_restart;
  logic second_restart;
  logic send_restart;

  // list restarts and windows, decoded a cycle early
  always_ff @(posedge state_clock) begin
    left_restart <= count == COUNT_W'(LEFT_START - 1);
    first_restart <= count == COUNT_W'(SEND_START + 2);
    second_restart <= count == COUNT_W'(SEND_START - 8);
    send_restart <= count == COUNT_W'(SEND_START - 1);
    left_window <= kind == COMMAND_STEP && count >= COUNT_W'(LEFT_START)
                && count < COUNT_W'(LEFT_START + (JACOBI_LEFT_MAX + 1) / 2);
    first_window <= kind == COMMAND_STEP && role != ROLE_NONE && count >= COUNT_W'(SEND_START + 3)
                 && count < COUNT_W'(SEND_START + 3 + JACOBI_RIGHT_MAX / 2);
    second_window <= kind == COMMAND_STEP && (role == ROLE_LOWER || role == ROLE_UPPER)
                  && count >= COUNT_W'(SEND_START - 7) && count < COUNT_W'(SEND_START - 7 + JACOBI_RIGHT_MAX / 2);
    send_window <= kind == COMMAND_STEP && (role == ROLE_LOWER || role == ROLE_UPPER)
                && count >= COUNT_W'(SEND_START) && count < COUNT_W'(SEND_START + JACOBI_RIGHT_MAX / 2);
  end

  always_comb begin
    left_index_next = left_restart ? 5'd0 : left_index + 5'd2;
    first_index_next = first_restart ? 5'd0 : first_index + 5'd2;
    second_index_next = second_restart ? 5'd0 : second_index + 5'd2;
    send_index_next = send_restart ? 5'd0 : send_index + 5'd2;
    for (int lane = 0; lane < 2; lane++) begin
      left_offset_next[lane] = left_restart ? left_offset_start[lane] : left_offset[lane] + 5'd2;
      first_offset_next[lane] = first_restart ? list_offset_start[lane] : first_offset[lane] + 5'd2;
      second_offset_next[lane] = second_restart ? list_offset_start[lane] : second_offset[lane] + 5'd2;
      send_offset_next[lane] = send_restart ? list_offset_start[lane] : send_offset[lane] + 5'd2;
    end
  end

  always_ff @(posedge state_clock) begin
    left_index <= left_index_next;
    first_index <= first_index_next;
    second_index <= second_index_next;
    send_index <= send_index_next;
    left_offset <= left_offset_next;
    first_offset <= first_offset_next;
    second_offset <= second_offset_next;
    send_offset <= send_offset_next;
    for (int lane = 0; lane < 2; lane++) begin
      left_plan[lane] <= left_place({left_index_next[4:1], 1'(lane)}, left_offset_next[lane]);
      first_plan[lane] <= list_place({first_index_next[4:1], 1'(lane)}, first_offset_next[lane]);
      second_plan[lane] <= list_place({second_index_next[4:1], 1'(lane)}, second_offset_next[lane]);
      send_plan[lane] <= list_place({send_index_next[4:1], 1'(lane)}, send_offset_next[lane]);
    end
  end

  // Role and list sizes of the step. Tiles t and t+1 pair up when t has the
  // step's parity, tile 7 then solves pair (7, 8) alone and tile 0 has no pair.
  always_ff @(posedge state_clock) begin
    if (command_valid) begin
      logic step_parity;
      logic [4:0] tile;
      logic [4:0] column_b;
      logic [4:0] last_b;
      step_parity = command[8];
      tile = {2'b00, tile_id};
      column_b = 5'd15 - tile;
      last_b = (column_b > 5'd14) ? 5'd14 : column_b;
      parity <= step_parity;
      slot <= command[13:12];
      tile_row <= tile;
      tile_row_less <= tile - 5'd1;
      tile_plus_two <= tile + 5'd2;
      tile_plus_three <= tile + 5'd3;
      last_row_b <= column_b;
      last_row_b_less <= column_b - 5'd1;
      if (tile[0] == step_parity) begin
        role <= (tile == 5'd7) ? ROLE_INTERNAL : ROLE_LOWER;
        pair_row <= (tile == 5'd7) ? 4'd7 : 4'(5'd14 - tile);
        first_row <= 4'(tile);
        second_row <= 4'(5'd14 - tile);
        first_list <= tile + 5'd2;
        list_length <= (tile == 5'd7) ? 5'd9 : 5'd18;
      end else begin
        role <= (tile == 5'd0) ? ROLE_NONE : ROLE_UPPER;
        pair_row <= 4'(tile - 5'd1);
        first_row <= 4'(tile - 5'd1);
        second_row <= 4'(5'd15 - tile);
        first_list <= tile + 5'd1;
        list_length <= (tile == 5'd0) ? 5'd0 : 5'd18;
      end
      left_a_count <= (tile >= {4'd0, step_parity}) ? ((tile - {4'd0, step_parity}) >> 1) + 5'd1 : 5'd0;
      for (int lane = 0; lane < 2; lane++) begin
        left_offset_start[lane] <= 5'(lane) - ((tile >= {4'd0, step_parity})
                                               ? ((tile - {4'd0, step_parity}) >> 1) + 5'd1 : 5'd0);
        list_offset_start[lane] <= 5'(lane) - ((tile[0] == step_parity) ? tile + 5'd2 : tile + 5'd1);
      end
      left_count <= ((tile >= {4'd0, step_parity}) ? ((tile - {4'd0, step_parity}) >> 1) + 5'd1 : 5'd0)
                  + ((last_b - {4'd0, step_parity}) >> 1) + 5'd1;
    end
  end

  // place m of the left-rotation list: column t's rows first, then column 15-t's
  function automatic plan_t left_place(input logic [4:0] index, input logic [4:0] offset);
    plan_t place;
    place = '0;
    place.in_list = index < left_count;
    place.side_b = !offset[4];
    place.row = place.side_b ? {offset[3:0], parity} : {index[3:0], parity};
    place.held = place.row == (place.side_b ? last_row_b : tile_row);
    return place;
  endfunction

  // Place m of the right-rotation list: this tile's half of the pair, and
  // whether this tile holds the pair's first column. Both lists of a pair
  // run in the same order in the two tiles.
  function automatic plan_t list_place(input logic [4:0] index, input logic [4:0] offset);
    plan_t place;
    place = '0;
    place.in_list = index < list_length;
    place.first_part = offset[4];
    if (role == ROLE_INTERNAL) begin
      place.first_holder = 1'b1;
      place.row = index;
      place.held = index == 5'd8;
    end else if (offset[4]) begin
      place.first_holder = role == ROLE_LOWER;
      place.row = index;
      place.held = role == ROLE_LOWER && index == tile_row + 5'd1;
    end else begin
      place.first_holder = role == ROLE_UPPER;
      place.side_b = 1'b1;
      place.row = offset;
      place.held = role == ROLE_UPPER && offset == last_row_b + 5'd1;
    end
    return place;
  endfunction

  function automatic operand_t place_value(input plan_t place);
    operand_t value;
    value.valid = 1'b1;
    value.held = place.held;
    value.position = position_of(place.row, place.side_b);
    return value;
  endfunction

  // op for engine e at step count c
  function automatic op_t op_at(input logic [COUNT_W-1:0] at, input int engine);
    op_t result;
    logic [2:0] tile;
    logic [4:0] row;
    logic side_b;
    operand_t value;
    logic [4:0] second;
    result = '0;
    tile = tile_id;

    // pair angles, on the vectoring engine
    if (engine == 0 && kind == COMMAND_FINAL && at < COUNT_W'(3)) begin
      if (at == COUNT_W'(1) || at == COUNT_W'(2)) begin
        result.valid = 1'b1;
        result.op = OP_VECTOR;
        result.x_from_slot = 1'b1;
        result.x_position = (at == COUNT_W'(1)) ? 5'd1 : 5'd0;
        result.tag[2:0] = (at == COUNT_W'(1)) ? ANGLE_MAG0 : ANGLE_MAG1;
      end
    end else if (engine == 0 && kind == COMMAND_STEP && role != ROLE_NONE) begin
      if (at >= COUNT_W'(1) && at <= COUNT_W'(3)) begin
        result.valid = 1'b1;
        result.op = OP_VECTOR;
        result.x_from_slot = 1'b1;
        result.tag[2:0] = 3'(at - COUNT_W'(1));
        case (role)
          ROLE_LOWER: begin
            result.x_position = (at == COUNT_W'(1)) ? 5'd1
                              : (at == COUNT_W'(2)) ? position_of(5'd14 - {2'b00, tile}, 1'b1)
                              : 5'd0;
          end
          ROLE_UPPER: begin
            result.x_position = (at == COUNT_W'(1)) ? 5'd0
                              : (at == COUNT_W'(2)) ? position_of({2'b00, tile} - 5'd1, 1'b0)
                              : 5'd1;
          end
          default: begin
            result.x_position = (at == COUNT_W'(1)) ? 5'd1
                              : (at == COUNT_W'(2)) ? position_of(5'd7, 1'b1)
                              : 5'd0;
          end
        endcase
      end
      if (at == COUNT_W'(JACOBI_SUM_AT + 1) || at == COUNT_W'(JACOBI_SUM_AT + 2)) begin
        result.valid = 1'b1;
        result.op = (at == COUNT_W'(JACOBI_SUM_AT + 1)) ? OP_SUM : OP_DIFF;
        result.tag[2:0] = (at == COUNT_W'(JACOBI_SUM_AT + 1)) ? ANGLE_S : ANGLE_T;
      end
      if (at == COUNT_W'(JACOBI_WORD_AT + 1) || at == COUNT_W'(JACOBI_WORD_AT + 2)) begin
        result.valid = 1'b1;
        result.op = (at == COUNT_W'(JACOBI_WORD_AT + 1)) ? OP_LEFT : OP_RIGHT;
        result.tag[0] = at == COUNT_W'(JACOBI_WORD_AT + 2);
      end
    end

    // left rotations, every pair's row pair in both columns
    if (left_window) begin
      if (left_plan[engine].in_list) begin
        side_b = left_plan[engine].side_b;
        row = left_plan[engine].row;
        result.valid = 1'b1;
        result.op = OP_ROTATE;
        result.entry.valid = 1'b1;
        result.entry.position = position_of(row, side_b);
        result.dir_source = 2'd1;
        result.dir_index = row[3:1];
        result.tag[4:0] = position_of(row, side_b);
        result.tag[7] = 1'b1;
        if (left_plan[engine].held) begin
          result.tag[14] = 1'b1;
        end else begin
          result.x_from_slot = 1'b1;
          result.x_position = position_after(row, side_b);
          result.tag[12:8] = position_after(row, side_b);
          result.tag[13] = 1'b1;
        end
      end
    end

    // Right rotations, done in both tiles of a pair. The tile with the first
    // column issues when the partner's second value arrives, the other one ten
    // cycles earlier, so that the partner's first value meets the factor read.
    if (kind == COMMAND_STEP && role != ROLE_NONE) begin
      if (first_window) begin
        value = place_value(first_plan[engine]);
        if (first_plan[engine].in_list && first_plan[engine].first_holder) begin
          result.valid = 1'b1;
          result.op = OP_ROTATE;
          result.entry = value;
          result.dir_source = first_plan[engine].first_part ? 2'd2 : 2'd3;
          result.tag[4:0] = value.position;
          result.tag[7] = !value.held;
          if (role == ROLE_INTERNAL) begin
            second = position_of(first_plan[engine].row, 1'b1);
            result.x_from_slot = 1'b1;
            result.x_position = second;
            result.tag[12:8] = second;
            result.tag[13] = 1'b1;
          end else begin
            result.x_from_partner = 1'b1;
          end
        end
      end
      if (second_window) begin
        value = place_value(second_plan[engine]);
        if (second_plan[engine].in_list && !second_plan[engine].first_holder) begin
          result.valid = 1'b1;
          result.op = OP_ROTATE;
          result.x_from_slot = 1'b1;
          result.x_position = value.position;
          result.entry_from_partner = 1'b1;
          result.dir_source = second_plan[engine].first_part ? 2'd2 : 2'd3;
          result.tag[12:8] = value.position;
          result.tag[13] = 1'b1;
        end
      end
    end

    result.tag[6:5] = slot;
    result.tag[15] = 1'b1;
    return result;
  endfunction


  assign partner = (role == ROLE_LOWER) ? xchg_right : xchg_left;

  sse_clock_gate u_result_gate (
    .clk(clk),
    .enable(active | reset),
    .test_enable(test_enable),
    .gated_clock(result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (angle_valid && angle_tag[15]) begin
      case (angle_tag[2:0])
        ANGLE_A: angle_a <= angle_word;
        ANGLE_B: angle_b <= angle_word;
        ANGLE_D: angle_d <= angle_word;
        ANGLE_S: angle_s <= angle_word[2*DATA_W-1:DATA_W];
        ANGLE_T: angle_t <= angle_word[2*DATA_W-1:DATA_W];
        ANGLE_MAG0: magnitude[0] <= angle_word[DATA_W-1:0];
        ANGLE_MAG1: magnitude[1] <= angle_word[DATA_W-1:0];
        default: begin
        end
      endcase
    end
    if (role != ROLE_INTERNAL && loaded[0].valid && loaded[0].op == OP_SUM) begin
      angle_a <= partner[2*DATA_W-1:0];
    end
    for (int engine = 0; engine < 2; engine++) begin
      if (out_valid[engine] && out_tag[engine][15] && out_tag[engine][14]) begin
        held <= out_x_entry[engine];
      end
    end
  end

  // words of the step from the lanes, sorted one cycle after the pins

  sse_clock_gate u_word_gate (
    .clk(clk),
    .enable(jacobi | reset),
    .test_enable(test_enable),
    .gated_clock(word_clock)
  );

  always_ff @(posedge word_clock) begin
    for (int lane = 0; lane < BCAST_LANES; lane++) begin
      lane_left[lane] <= lane_valid[lane] && lane_word[lane][BCAST_W-1 -: 2] == KIND_LEFT;
      lane_first[lane] <= lane_valid[lane] && lane_word[lane][BCAST_W-1 -: 2] == KIND_RIGHT
                       && lane_word[lane][DIR_W +: 4] == first_row;
      lane_second[lane] <= lane_valid[lane] && lane_word[lane][BCAST_W-1 -: 2] == KIND_RIGHT
                        && lane_word[lane][DIR_W +: 4] == second_row;
      lane_pair[lane] <= lane_word[lane][DIR_W+1 +: 3];
      lane_dir[lane] <= lane_word[lane][DIR_W-1:0];
    end
  end

  always_ff @(posedge word_clock) begin
    for (int lane = 0; lane < BCAST_LANES; lane++) begin
      if (lane_left[lane]) begin
        left_word[lane_pair[lane]] <= lane_dir[lane];
      end
      if (lane_first[lane]) begin
        right_word[0] <= lane_dir[lane];
      end
      if (lane_second[lane]) begin
        right_word[1] <= lane_dir[lane];
      end
    end
  end

  // Ops are decoded one cycle ahead and registered, so every step time
  // below is one cycle later at the engines than the count says.

  always_ff @(posedge state_clock) begin
    for (int engine = 0; engine < 2; engine++) begin
      loaded[engine] <= op_at(count, engine);
      if (reset) begin
        loaded[engine].valid <= 1'b0;
      end
    end
  end

  // the factor operand of each op, until its read ten cycles after the load
  always_ff @(posedge state_clock) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (reset) begin
        entry_line[engine] <= '0;
        partner_line[engine] <= '0;
      end else begin
        entry_line[engine][0] <= loaded[engine].valid ? loaded[engine].entry : '0;
        partner_line[engine][0] <= loaded[engine].valid && loaded[engine].entry_from_partner;
        for (int stage = 1; stage < ENGINE_FACTOR_DELAY; stage++) begin
          entry_line[engine][stage] <= entry_line[engine][stage-1];
          partner_line[engine][stage] <= partner_line[engine][stage-1];
        end
      end
    end
  end

  // one slot read an engine a cycle: the x operand, or a factor operand
  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    operand_t reading;
    logic     reading_partner;

    assign reading = entry_line[engine][ENGINE_FACTOR_DELAY-1];
    assign reading_partner = partner_line[engine][ENGINE_FACTOR_DELAY-1];

    always_comb begin
      read_position[engine] = loaded[engine].x_position;
      if (reading.valid && !reading.held) begin
        read_position[engine] = reading.position;
      end
    end

    always_comb begin
      issue_valid[engine] = active && loaded[engine].valid;
      issue_op[engine] = loaded[engine].op;
      issue_tag[engine] = loaded[engine].tag;
      issue_x[engine] = '0;
      if (loaded[engine].x_from_slot) begin
        issue_x[engine] = widen(read_data[engine]);
      end else if (loaded[engine].x_from_partner) begin
        issue_x[engine] = widen(partner[32*engine +: 32]);
      end else if (loaded[engine].op == OP_SUM || loaded[engine].op == OP_DIFF) begin
        issue_x[engine] = {angle_b[DATA_W-1:0], angle_d[DATA_W-1:0]};
      end else if (loaded[engine].op == OP_LEFT) begin
        issue_x[engine] = {angle_word[2*DATA_W-1:DATA_W], angle_s};
      end else if (loaded[engine].op == OP_RIGHT) begin
        issue_x[engine] = {angle_t, angle_s};
      end
      case (loaded[engine].dir_source)
        2'd1: issue_dir[engine] = left_word[loaded[engine].dir_index];
        2'd2: issue_dir[engine] = right_word[0];
        2'd3: issue_dir[engine] = right_word[1];
        default: issue_dir[engine] = '0;
      endcase
    end

    always_comb begin
      entry_valid[engine] = reading.valid || reading_partner;
      if (reading_partner) begin
        entry_value[engine] = partner[32*engine +: 32];
      end else if (reading.held) begin
        entry_value[engine] = held;
      end else begin
        entry_value[engine] = read_data[engine];
      end
    end
  end

  // Engine 0 also takes the second operands of the pair angle ops. The
  // partner's angle word of a is used straight from the pins at the sum.
  always_comb begin
    issue_aux = '0;
    if (loaded[0].op == OP_SUM) begin
      issue_aux = {{DATA_W{1'b0}}, (role == ROLE_INTERNAL) ? angle_a[DATA_W-1:0] : partner[DATA_W-1:0]};
    end else if (loaded[0].op == OP_DIFF) begin
      issue_aux = {{DATA_W{1'b0}}, angle_a[DATA_W-1:0]};
    end else if (loaded[0].op == OP_LEFT) begin
      issue_aux = {angle_d[2*DATA_W-1:DATA_W], angle_b[2*DATA_W-1:DATA_W]};
    end else if (loaded[0].op == OP_RIGHT) begin
      issue_aux = {angle_b[2*DATA_W-1:DATA_W], angle_a[2*DATA_W-1:DATA_W]};
    end
  end

  // column values to the partner, two a cycle, and the angle word of a
  always_ff @(posedge state_clock) begin
    operand_t value;
    for (int lane = 0; lane < 2; lane++) begin
      send_valid[lane] <= 1'b0;
      send_held[lane] <= 1'b0;
      if (!reset && send_window) begin
        value = place_value(send_plan[lane]);
        send_valid[lane] <= 1'b1;
        send_held[lane] <= value.held;
        send_position[lane] <= value.position;
      end
    end
  end

  sse_clock_gate u_xchg_gate (
    .clk(clk),
    .enable(active | reset),
    .test_enable(test_enable),
    .gated_clock(xchg_clock)
  );

  always_ff @(posedge xchg_clock) begin
    if (reset) begin
      xchg_valid <= 1'b0;
    end else begin
      xchg_valid <= (|send_valid)
                 || (angle_valid && angle_tag[15] && angle_tag[2:0] == ANGLE_A && role != ROLE_INTERNAL
                     && kind == COMMAND_STEP);
    end
  end

  always_ff @(posedge xchg_clock) begin
    if (|send_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        xchg_data[32*lane +: 32] <= send_held[lane] ? held : send_data[lane];
      end
    end else begin
      xchg_data <= {{(64-2*DATA_W){1'b0}}, angle_word};
    end
  end

endmodule
