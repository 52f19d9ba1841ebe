module sse_park
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic [4:0]                  sram_op,
  input  logic [4:0]                  sram_index,
  input  logic [4:0]                  sram_cell,
  input  logic [3:0]                  sram_shared,
  input  logic [2:0]                  sram_tile,
  input  logic [5:0]                  action_op,
  input  logic [4:0]                  action_index,
  input  logic [1:0]                  action_slot,
  input  logic [2:0]                  action_flags,
  input  logic                        action_upper,
  input  logic                        scale_right,
  input  logic [4:0]                  scale_amount,
  output logic                        result_valid,
  output logic [63:0]                 result,

  output logic [1:0]                  park_wr_en,
  output logic [1:0][PARK_ADDR_W-1:0] park_wr_addr,
  output logic [63:0]                 park_wr_data,
  output logic [1:0]                  park_rd_en,
  output logic [1:0][PARK_ADDR_W-1:0] park_rd_addr,
  input  logic [63:0]                 park_rd_data
);

  localparam int SRAM_LOAD = 0;
  localparam int SRAM_MERGE = 1;
  localparam int SRAM_PARK = 2;
  localparam int SRAM_ENTRY = 3;
  localparam int SRAM_WORD = 4;

  localparam int ACTION_MOVE = 0;
  localparam int ACTION_MAGNITUDE = 1;
  localparam int ACTION_TAKE = 2;
  localparam int ACTION_ENTRY_RESULT = 3;
  localparam int ACTION_NORM_RESULT = 4;
  localparam int ACTION_MAGNITUDE_RESULT = 5;

  localparam logic [1:0] SOURCE_TILE = 2'd0;
  localparam logic [1:0] SOURCE_PAIR = 2'd1;
  localparam logic [1:0] SOURCE_MERGE_LOW = 2'd2;
  localparam logic [1:0] SOURCE_MERGE_HIGH = 2'd3;

  localparam int SHARED_BASE = 8 * RANGE_CELLS;
  localparam int SHARED_WORD = 8;
  localparam int PAIRS = 7 - TILE;
  localparam int PAIR_SLOTS = (PAIRS > 0) ? PAIRS : 1;
  localparam int DIAGONAL_ROW = CHANNELS - 1 - TILE;
  localparam int DIAGONAL_ENTRY = CELLS_PER_TILE - 1;

  // a pair word's first entry waits one row period for the second; cells
  // change in a row at least 7 frames apart, so one hold is enough unless the
  // row period is longer
  localparam int HOLD_DEPTH = (ROW_PERIOD > 7) ? 2 : 1;

  typedef enum logic [1:0] {
    WORD_ROW,
    WORD_PAIR,
    WORD_SHARED,
    WORD_NONE
  } word_kind_t;

  // operations from the spine, registered beside the macro
  logic [4:0]       sram_op_q;
  logic [4:0]       sram_index_q;
  logic [4:0]       sram_cell_q;
  logic [3:0]       sram_shared_q;
  logic [2:0]       sram_tile_q;
  logic [5:0]       action_op_q;
  logic [4:0]       action_index_q;
  logic [1:0]       action_slot_q;
  logic [2:0]       action_flags_q;
  logic             action_upper_q;
  logic [1:0]       scale_right_q;
  logic [1:0][4:0]  scale_amount_q;

  // row decode
  word_kind_t       sram_kind;
  logic [2:0]       sram_word;
  logic             sram_second;
  logic [2:0]       sram_pair;
  word_kind_t       move_kind;
  logic [4:0]       move_entry_a;
  logic [4:0]       move_entry_b;
  logic [31:0]      move_half;

  // macro port
  logic [7:0]       shared_address;
  logic             next_request;
  logic             next_write;
  logic [7:0]       next_address;
  logic [1:0]       next_source;
  logic [PAIR_SLOTS-1:0] next_push;
  logic [PAIR_SLOTS-1:0] next_pop;
  logic             sram_request;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [1:0]       sram_source;
  logic [63:0]      sram_write_data;
  logic [63:0]      sram_read_data;

  // pair holds
  logic [PAIR_SLOTS-1:0][HOLD_DEPTH-1:0][31:0] hold;
  logic [PAIR_SLOTS-1:0]            hold_push;
  logic [PAIR_SLOTS-1:0]            hold_pop;
  logic [2:0]                       hold_pair;
  logic [31:0]                      held_first;

  // entry steps of a norm or a scaled load
  logic             take;
  logic [3:0]       step_word;
  logic             step_high;
  logic             step_used;
  logic [31:0]      step_entry;
  logic [4:0]       step_target;
  logic             held_valid;
  logic             held_norm;
  logic [33:0]      held_entry;
  logic [PARK_ADDR_W-1:0] held_address;
  logic             scaled_valid;
  logic [16:0]      round_constant;
  logic [31:0]      scaled;
  logic [PARK_ADDR_W-1:0] scaled_address;
  logic             length_valid;
  logic [1:0][4:0]  length;
  logic [35:0]      norm_sum;

  function automatic logic [7:0] word_address(input logic [4:0] range_cell, input logic [2:0] offset);
    return {range_cell, offset};
  endfunction

  function automatic word_kind_t row_kind(input logic [3:0] row);
    if (row <= 4'(TILE)) begin
      return WORD_ROW;
    end else if (row < 4'(DIAGONAL_ROW)) begin
      return WORD_PAIR;
    end else if (row == 4'(DIAGONAL_ROW)) begin
      return WORD_SHARED;
    end
    return WORD_NONE;
  endfunction

  function automatic logic [2:0] row_pair(input logic [3:0] row);
    return 3'((row - 4'(TILE + 1)) >> 1);
  endfunction

  // A right shift rounds: half of its last place is added when the entry is
  // taken, a cycle before the shift. A left shift truncates.
  function automatic logic [15:0] shift_part(input logic [16:0] value, input logic right,
                                             input logic [4:0] amount);
    if (right) begin
      return 16'(signed'(value) >>> amount);
    end
    return 16'(value << amount);
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] part);
    return part[15] ? -part : part;
  endfunction

  function automatic logic [4:0] bit_length(input logic [15:0] value);
    logic [4:0] bits;
    bits = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        bits = 5'(bit_index + 1);
      end
    end
    return bits;
  endfunction

  // two powers of four, added without a carry chain
  function automatic logic [35:0] pair_terms(input logic [4:0] first, input logic [4:0] second);
    logic [35:0] terms;
    terms = '0;
    if (first == second) begin
      if (first != 5'd0) begin
        terms[2 * first + 1] = 1'b1;
      end
    end else begin
      if (first != 5'd0) begin
        terms[2 * first] = 1'b1;
      end
      if (second != 5'd0) begin
        terms[2 * second] = 1'b1;
      end
    end
    return terms;
  endfunction

  // operation registers
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_op_q <= '0;
      action_op_q <= '0;
    end else begin
      sram_op_q <= sram_op;
      action_op_q <= action_op;
    end
  end

  always_ff @(posedge clk) begin
    sram_index_q <= sram_index;
    sram_cell_q <= sram_cell;
    sram_shared_q <= sram_shared;
    sram_tile_q <= sram_tile;
    action_index_q <= action_index;
    action_slot_q <= action_slot;
    action_flags_q <= action_flags;
    action_upper_q <= action_upper;
  end

  // one copy of the scale for each part, which halves the load of the shift
  // selects
  always_ff @(posedge clk) begin
    scale_right_q <= {2{scale_right}};
    scale_amount_q <= {2{scale_amount}};
  end

  // where a row's entries sit in this tile and in the macro
  always_comb begin
    sram_kind = row_kind(sram_index_q[3:0]);
    sram_pair = row_pair(sram_index_q[3:0]);
    sram_second = ~(sram_index_q[0] ^ TILE[0]);
    sram_word = 3'(sram_index_q[3:0]);
    if (sram_kind == WORD_PAIR) begin
      sram_word = 3'(TILE + 1) + sram_pair;
    end
  end

  // cells c and c+15 share the word of their last diagonal entry
  assign shared_address = 8'(SHARED_BASE) + 8'(sram_shared_q);

  // Macro accesses: load and merge reads, park writes, entry and word reads.
  // The access is decoded a cycle ahead and registered, so that the macro's
  // request flops see flops. Only the park data comes straight from the tile,
  // in the cycle in which it arrives.
  always_comb begin
    next_request = 1'b0;
    next_write = 1'b0;
    next_address = word_address(sram_cell_q, sram_word);
    next_source = SOURCE_TILE;
    next_push = '0;
    next_pop = '0;
    if (sram_op_q[SRAM_LOAD]) begin
      next_request = (sram_kind != WORD_NONE);
      if (sram_kind == WORD_SHARED) begin
        next_address = shared_address;
      end
    end else if (sram_op_q[SRAM_MERGE]) begin
      next_request = (sram_kind == WORD_SHARED);
      next_address = shared_address;
    end else if (sram_op_q[SRAM_PARK]) begin
      if (sram_kind == WORD_ROW) begin
        next_request = 1'b1;
        next_write = 1'b1;
      end else if (sram_kind == WORD_PAIR) begin
        next_request = sram_second;
        next_write = sram_second;
        next_source = SOURCE_PAIR;
        for (int index = 0; index < PAIR_SLOTS; index++) begin
          if (sram_pair == 3'(index)) begin
            next_push[index] = ~sram_second;
            next_pop[index] = sram_second;
          end
        end
      end else if (sram_kind == WORD_SHARED) begin
        next_request = 1'b1;
        next_write = 1'b1;
        next_address = shared_address;
        next_source = (sram_cell_q >= 5'd15) ? SOURCE_MERGE_HIGH : SOURCE_MERGE_LOW;
      end
    end else if (sram_op_q[SRAM_ENTRY] || sram_op_q[SRAM_WORD]) begin
      next_request = sram_op_q[SRAM_WORD] | (sram_tile_q == 3'(TILE));
      if (sram_index_q == 5'(SHARED_WORD)) begin
        next_address = shared_address;
      end else begin
        next_address = word_address(sram_cell_q, sram_index_q[2:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_request <= 1'b0;
      sram_write <= 1'b0;
      hold_push <= '0;
      hold_pop <= '0;
    end else begin
      sram_request <= next_request;
      sram_write <= next_write;
      hold_push <= next_push;
      hold_pop <= next_pop;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= next_address;
    sram_source <= next_source;
    hold_pair <= sram_pair;
  end

  always_comb begin
    case (sram_source)
      SOURCE_PAIR: sram_write_data = {park_rd_data[31:0], held_first};
      SOURCE_MERGE_LOW: sram_write_data = {sram_read_data[63:32], park_rd_data[31:0]};
      SOURCE_MERGE_HIGH: sram_write_data = {park_rd_data[31:0], sram_read_data[31:0]};
      default: sram_write_data = park_rd_data;
    endcase
  end

  sse_sram_256x64 u_sram (
    .clk(clk),
    .reset(reset),
    .request(sram_request),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // the first entry of a pair waits for the second, one row period later
  for (genvar index = 0; index < PAIR_SLOTS; index++) begin : g_hold
    if (HOLD_DEPTH == 1) begin : g_single
      always_ff @(posedge clk) begin
        if (hold_push[index]) begin
          hold[index][0] <= park_rd_data[31:0];
        end
      end
    end else begin : g_double
      logic [1:0] count;

      always_ff @(posedge clk) begin
        if (reset) begin
          count <= '0;
        end else begin
          count <= count + {1'b0, hold_push[index]} - {1'b0, hold_pop[index]};
        end
      end

      always_ff @(posedge clk) begin
        if (hold_pop[index]) begin
          hold[index][0] <= hold[index][1];
        end
        if (hold_push[index]) begin
          if (count == 2'd0 || (count == 2'd1 && hold_pop[index])) begin
            hold[index][0] <= park_rd_data[31:0];
          end else begin
            hold[index][1] <= park_rd_data[31:0];
          end
        end
      end
    end
  end

  always_comb begin
    held_first = hold[0][0];
    for (int index = 1; index < PAIR_SLOTS; index++) begin
      if (hold_pair == 3'(index)) begin
        held_first = hold[index][0];
      end
    end
  end

  // tile port
  always_comb begin
    move_kind = row_kind(action_index_q[3:0]);
    move_entry_a = action_index_q;
    move_entry_b = 5'(TILE + 1) + action_index_q;
    move_half = (~(action_index_q[0] ^ TILE[0])) ? sram_read_data[63:32] : sram_read_data[31:0];
    if (move_kind == WORD_PAIR) begin
      move_entry_a = 5'(TILE + 1) + action_index_q;
    end else if (move_kind == WORD_SHARED) begin
      move_entry_a = 5'(DIAGONAL_ENTRY);
      move_half = action_upper_q ? sram_read_data[63:32] : sram_read_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      park_wr_en <= '0;
      park_rd_en <= '0;
    end else if (scaled_valid) begin
      park_wr_en <= 2'b01;
      park_rd_en <= '0;
    end else if (action_op_q[ACTION_MAGNITUDE]) begin
      park_wr_en <= '0;
      park_rd_en <= 2'b11;
    end else if (action_op_q[ACTION_MOVE] && move_kind != WORD_NONE) begin
      park_wr_en[0] <= action_flags_q[1];
      park_wr_en[1] <= action_flags_q[1] & (move_kind == WORD_ROW);
      park_rd_en[0] <= action_flags_q[0];
      park_rd_en[1] <= action_flags_q[0] & (move_kind == WORD_ROW);
    end else begin
      park_wr_en <= '0;
      park_rd_en <= '0;
    end
  end

  // the tile answers entries 17 and 18 with the magnitudes of its two diagonals
  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      park_wr_addr[0] <= scaled_address;
      park_wr_data <= {32'd0, scaled};
    end else if (action_op_q[ACTION_MAGNITUDE]) begin
      park_rd_addr[0] <= {action_slot_q, 5'(CELLS_PER_TILE)};
      park_rd_addr[1] <= {action_slot_q, 5'(CELLS_PER_TILE + 1)};
    end else if (action_op_q[ACTION_MOVE]) begin
      park_wr_addr[0] <= {action_slot_q, move_entry_a};
      park_wr_addr[1] <= {action_slot_q, move_entry_b};
      park_rd_addr[0] <= {action_slot_q, move_entry_a};
      park_rd_addr[1] <= {action_slot_q, move_entry_b};
      if (action_flags_q[2]) begin
        park_wr_data <= '0;
      end else if (move_kind == WORD_ROW) begin
        park_wr_data <= sram_read_data;
      end else begin
        park_wr_data <= {32'd0, move_half};
      end
    end
  end

  // entry steps: the other cell's half of the shared word is skipped
  assign take = action_op_q[ACTION_TAKE];
  assign step_word = action_index_q[4:1];
  assign step_high = action_index_q[0];

  assign step_entry = action_upper_q ? sram_read_data[63:32] : sram_read_data[31:0];

  always_comb begin
    step_used = 1'b1;
    step_target = step_high ? 5'(TILE + 1) + 5'(step_word) : 5'(step_word);
    if (step_word == 4'(SHARED_WORD)) begin
      step_used = ~step_high;
      step_target = 5'(DIAGONAL_ENTRY);
    end else if (step_word > 4'(TILE)) begin
      step_target = {step_word, step_high};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= take & step_used;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_norm <= action_flags_q[0];
      if (action_flags_q[0]) begin
        held_entry <= {1'b0, magnitude(step_entry[31:16]), 1'b0, magnitude(step_entry[15:0])};
      end else begin
        held_entry <= {17'(signed'(step_entry[31:16])) + round_constant,
                       17'(signed'(step_entry[15:0])) + round_constant};
      end
      held_address <= {action_slot_q, step_target};
    end
  end

  // scaled entries
  always_ff @(posedge clk) begin
    if (scale_right_q[0]) begin
      round_constant <= 17'd1 << (scale_amount_q[0] - 5'd1);
    end else begin
      round_constant <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= held_valid & ~held_norm;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && !held_norm) begin
      scaled <= {shift_part(held_entry[33:17], scale_right_q[1], scale_amount_q[1]),
                 shift_part(held_entry[16:0], scale_right_q[0], scale_amount_q[0])};
      scaled_address <= held_address;
    end
  end

  // norm: 4 to the power of the bit length of every part
  always_ff @(posedge clk) begin
    if (reset) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= held_valid & held_norm;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && held_norm) begin
      length[0] <= bit_length(held_entry[15:0]);
      length[1] <= bit_length(held_entry[32:17]);
    end
  end

  always_ff @(posedge clk) begin
    if (take && action_flags_q[0] && action_index_q == '0) begin
      norm_sum <= '0;
    end else if (length_valid) begin
      norm_sum <= norm_sum + pair_terms(length[0], length[1]);
    end
  end

  // results: one entry, the norm, or the magnitudes
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= (action_op_q[ACTION_ENTRY_RESULT] && action_flags_q == 3'(TILE))
                    | action_op_q[ACTION_NORM_RESULT] | action_op_q[ACTION_MAGNITUDE_RESULT];
    end
  end

  // bits 63:52 of every answer are zero
  always_ff @(posedge clk) begin
    if (action_op_q[ACTION_ENTRY_RESULT]) begin
      result[51:0] <= {20'd0, action_upper_q ? sram_read_data[63:32] : sram_read_data[31:0]};
    end else if (action_op_q[ACTION_NORM_RESULT]) begin
      result[51:0] <= {16'd0, norm_sum};
    end else if (action_op_q[ACTION_MAGNITUDE_RESULT]) begin
      result[51:0] <= park_rd_data[51:0];
    end
  end

  assign result[63:52] = '0;

endmodule
