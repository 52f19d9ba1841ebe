module sse_park
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        command_valid,
  input  logic [31:0]                 command,
  output logic                        result_valid,
  output logic [63:0]                 result,

  output logic [1:0]                  park_wr_en,
  output logic [1:0][PARK_ADDR_W-1:0] park_wr_addr,
  output logic [63:0]                 park_wr_data,
  output logic [1:0]                  park_rd_en,
  output logic [1:0][PARK_ADDR_W-1:0] park_rd_addr,
  input  logic [63:0]                 park_rd_data
);

  localparam logic [2:0] OP_ROW = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_NORM = 3'd3;
  localparam logic [2:0] OP_SOLVE = 3'd4;
  localparam logic [2:0] OP_MAGNITUDE = 3'd5;
  localparam int SOLVE_WORDS = 9;
  localparam int SOLVE_STEPS = 2 * SOLVE_WORDS;
  localparam int MAGNITUDE_DELAY = 5;

  localparam int SHARED_BASE = 8 * RANGE_CELLS;
  localparam int PAIRS = 7 - TILE;
  localparam int PAIR_SLOTS = (PAIRS > 0) ? PAIRS : 1;
  localparam int DIAGONAL_ROW = CHANNELS - 1 - TILE;
  localparam int DIAGONAL_ENTRY = CELLS_PER_TILE - 1;

  // park writes wait for cycles without loads; whole dwells in simulation
  // fill at most 3 entries at 9-cycle frames and 4 at 5-cycle frames
  localparam int QUEUE_DEPTH = (FRAME > 5) ? 4 : 6;

  // a pair word's first entry waits one row period for the second; cells
  // change in a row at least 7 frames apart, so one hold is enough unless the
  // row period is longer
  localparam int HOLD_DEPTH = (ROW_PERIOD > 7) ? 2 : 1;
  localparam int RESULT_DELAY = 3;

  typedef enum logic [1:0] {
    WORD_ROW,
    WORD_PAIR,
    WORD_SHARED,
    WORD_NONE
  } word_kind_t;

  // command fields
  logic             command_q_valid;
  logic [31:0]      command_q;
  logic [2:0]       op;
  logic [3:0]       row;
  logic             park;
  logic [4:0]       park_cell;
  logic             load;
  logic             zero;
  logic [4:0]       load_cell;
  logic [1:0]       slot;
  logic [2:0]       read_tile;
  logic [4:0]       read_cell;
  logic [4:0]       read_entry;
  logic [4:0]       exponent;
  logic [1:0]       solve_slot;

  // row decode
  word_kind_t       kind;
  logic [2:0]       word;
  logic             second;
  logic [2:0]       pair;
  logic [7:0]       load_address;

  // entry decode for reads
  logic [7:0]       read_address;
  logic             read_high;

  // stage from the command to the tile port
  logic [2:0]       move_valid;
  logic [2:0][3:0]  move_row;
  logic [2:0]       move_park;
  logic [2:0]       move_load;
  logic [2:0]       move_zero;
  logic [2:0]       move_high;
  logic [2:0][1:0]  move_slot;
  logic [2:0][4:0]  move_cell;

  logic [5:0]       back_valid;
  logic [5:0][3:0]  back_row;
  logic [5:0][4:0]  back_cell;

  logic             tile_valid;
  word_kind_t       tile_kind;
  logic [4:0]       tile_entry_a;
  logic [4:0]       tile_entry_b;
  logic [31:0]      load_half;

  logic [63:0]      returned;
  word_kind_t       back_kind;
  logic [2:0]       back_word;
  logic             back_second;
  logic [2:0]       back_pair;

  // read results
  logic [RESULT_DELAY-1:0] read_valid;
  logic [RESULT_DELAY-1:0] read_half;

  // SRAM port
  logic             sram_request;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic             port_free;
  logic [63:0]      sram_read_data;
  logic             load_read;
  logic             entry_read;

  // park write queue
  logic [QUEUE_DEPTH-1:0][7:0]  queue_address;
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_merge;
  logic [QUEUE_DEPTH-1:0]       queue_high;
  logic [2:0]                   queue_count;
  logic                         queue_push;
  logic [7:0]                   push_address;
  logic [63:0]                  push_data;
  logic                         push_merge;
  logic                         push_high;
  logic                         queue_pop;
  logic                         merge_reading;
  logic [2:0]                   merge_wait;
  logic                         merge_start;
  logic                         merge_done;
  logic [63:0]                  merged;

  // entry sequence of a norm or a solve load, one entry a cycle
  logic             sequence_active;
  logic             sequence_norm;
  logic [4:0]       sequence_step;
  logic [4:0]       sequence_cell;
  logic [4:0]       sequence_exponent;
  logic [1:0]       sequence_slot;
  logic             sequence_read;
  logic [7:0]       sequence_address;
  logic [2:0]       step_valid;
  logic [2:0]       step_norm;
  logic [2:0][4:0]  step_index;
  logic [3:0]       step_word;
  logic             step_high;
  logic             step_used;
  logic [31:0]      step_entry;
  logic [4:0]       step_target;
  logic             held_valid;
  logic             held_norm;
  logic             held_last;
  logic [31:0]      held_entry;
  logic [4:0]       held_target;
  logic             loaded_valid;
  logic [PARK_ADDR_W-1:0] loaded_addr;
  logic [31:0]      loaded_data;
  logic             length_valid;
  logic             length_last;
  logic [1:0][4:0]  length;
  logic [35:0]      norm_sum;
  logic [35:0]      norm_terms;
  logic             terms_valid;
  logic             terms_last;
  logic [35:0]      terms;
  logic             norm_valid;
  logic [MAGNITUDE_DELAY-1:0] magnitude_valid;

  // pair holds
  logic [PAIR_SLOTS-1:0][HOLD_DEPTH-1:0][31:0] hold;
  logic [PAIR_SLOTS-1:0]            hold_push;
  logic [PAIR_SLOTS-1:0]            hold_pop;
  logic [31:0]                      held_first;

  // cells c and c+15 share the word of their last diagonal entry
  function automatic logic [7:0] word_address(input logic [4:0] range_cell, input logic [2:0] offset);
    return {range_cell, offset};
  endfunction

  function automatic logic [7:0] shared_address(input logic [4:0] range_cell);
    logic [4:0] index;
    index = (range_cell >= 5'd15) ? range_cell - 5'd15 : range_cell;
    return 8'(SHARED_BASE) + {3'b000, index};
  endfunction

  function automatic logic [15:0] scale_part(input logic [15:0] part, input logic [4:0] shift);
    logic signed [16:0] rounded;
    logic signed [16:0] value;
    value = 17'(signed'(part));
    if (!shift[4] && shift != 5'd0) begin
      rounded = value + (17'sd1 <<< (shift - 5'd1));
      return 16'(rounded >>> shift);
    end
    return 16'(value <<< (-shift));
  endfunction

  function automatic logic [4:0] bit_length(input logic [15:0] part);
    logic [15:0] magnitude;
    logic [4:0] bits;
    magnitude = part[15] ? -part : part;
    bits = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (magnitude[bit_index]) begin
        bits = 5'(bit_index + 1);
      end
    end
    return bits;
  endfunction

  function automatic logic [35:0] norm_term(input logic [4:0] bits);
    if (bits == 5'd0) begin
      return '0;
    end
    return 36'd1 << (2 * bits);
  endfunction

  // command register
  always_ff @(posedge clk) begin
    if (reset) begin
      command_q_valid <= 1'b0;
    end else begin
      command_q_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      command_q <= command;
    end
  end

  assign op = command_q[31:29];
  assign row = command_q[18:15];
  assign park = command_q[14];
  assign park_cell = command_q[13:9];
  assign load = command_q[8];
  assign zero = command_q[7];
  assign load_cell = command_q[6:2];
  assign slot = command_q[1:0];
  assign read_tile = command_q[12:10];
  assign read_cell = command_q[9:5];
  assign read_entry = command_q[4:0];
  assign exponent = command_q[20:16];
  assign solve_slot = command_q[15:14];

  // where the row's entries sit in this tile and in the macro
  always_comb begin
    kind = WORD_NONE;
    word = '0;
    second = 1'b0;
    pair = '0;
    if (row <= 4'(TILE)) begin
      kind = WORD_ROW;
      word = 3'(row);
    end else if (row < 4'(DIAGONAL_ROW)) begin
      kind = WORD_PAIR;
      pair = 3'((row - 4'(TILE + 1)) >> 1);
      second = ~(row[0] ^ TILE[0]);
      word = 3'(TILE + 1) + pair;
    end else if (row == 4'(DIAGONAL_ROW)) begin
      kind = WORD_SHARED;
    end
  end

  assign load_address = (kind == WORD_SHARED) ? shared_address(load_cell)
                                              : word_address(load_cell, word);

  always_comb begin
    read_address = word_address(read_cell, 3'(read_entry));
    read_high = 1'b0;
    if (read_entry == 5'(DIAGONAL_ENTRY)) begin
      read_address = shared_address(read_cell);
      read_high = (read_cell >= 5'd15);
    end else if (read_entry > 5'(TILE)) begin
      if (read_entry <= 5'(2 * TILE + 1)) begin
        read_address = word_address(read_cell, 3'(read_entry - 5'(TILE + 1)));
        read_high = 1'b1;
      end else begin
        read_address = word_address(read_cell, 3'(TILE + 1) + 3'((read_entry - 5'(2 * TILE + 2)) >> 1));
        read_high = read_entry[0];
      end
    end
  end

  // loads take the macro in the cycle after their command, and at most one
  // command comes a cycle, so loads never meet each other
  assign load_read = command_q_valid & (op == OP_ROW) & load & (kind != WORD_NONE);
  assign entry_read = command_q_valid & (op == OP_READ) & (read_tile == 3'(TILE));

  always_ff @(posedge clk) begin
    if (reset) begin
      move_valid <= '0;
    end else begin
      move_valid <= {move_valid[1:0], command_q_valid & (op == OP_ROW) & (kind != WORD_NONE)};
    end
  end

  always_ff @(posedge clk) begin
    move_row <= {move_row[1:0], row};
    move_park <= {move_park[1:0], park};
    move_load <= {move_load[1:0], load};
    move_zero <= {move_zero[1:0], zero};
    move_high <= {move_high[1:0], (kind == WORD_SHARED) ? (load_cell >= 5'd15) : second};
    move_slot <= {move_slot[1:0], slot};
    move_cell <= {move_cell[1:0], park_cell};
  end

  // tile port, one cycle after the load data leaves the macro
  assign tile_valid = move_valid[2];

  always_comb begin
    tile_kind = WORD_NONE;
    tile_entry_a = 5'(move_row[2]);
    tile_entry_b = 5'(TILE + 1) + 5'(move_row[2]);
    if (move_row[2] <= 4'(TILE)) begin
      tile_kind = WORD_ROW;
    end else if (move_row[2] < 4'(DIAGONAL_ROW)) begin
      tile_kind = WORD_PAIR;
      tile_entry_a = 5'(TILE + 1) + 5'(move_row[2]);
    end else if (move_row[2] == 4'(DIAGONAL_ROW)) begin
      tile_kind = WORD_SHARED;
      tile_entry_a = 5'(DIAGONAL_ENTRY);
    end
  end

  assign load_half = move_high[2] ? sram_read_data[63:32] : sram_read_data[31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      park_wr_en <= '0;
      park_rd_en <= '0;
    end else if (loaded_valid) begin
      park_wr_en <= 2'b01;
      park_rd_en <= '0;
    end else if (command_q_valid && op == OP_MAGNITUDE) begin
      park_wr_en <= '0;
      park_rd_en <= 2'b11;
    end else begin
      park_wr_en[0] <= tile_valid & move_load[2];
      park_wr_en[1] <= tile_valid & move_load[2] & (tile_kind == WORD_ROW);
      park_rd_en[0] <= tile_valid & move_park[2];
      park_rd_en[1] <= tile_valid & move_park[2] & (tile_kind == WORD_ROW);
    end
  end

  // the tile answers entries 17 and 18 with the magnitudes of its two diagonals
  always_ff @(posedge clk) begin
    if (loaded_valid) begin
      park_wr_addr[0] <= loaded_addr;
      park_wr_data <= {32'd0, loaded_data};
    end else if (command_q_valid && op == OP_MAGNITUDE) begin
      park_rd_addr[0] <= {solve_slot, 5'(CELLS_PER_TILE)};
      park_rd_addr[1] <= {solve_slot, 5'(CELLS_PER_TILE + 1)};
    end else if (tile_valid) begin
      park_wr_addr[0] <= {move_slot[2], tile_entry_a};
      park_wr_addr[1] <= {move_slot[2], tile_entry_b};
      park_rd_addr[0] <= {move_slot[2], tile_entry_a};
      park_rd_addr[1] <= {move_slot[2], tile_entry_b};
      if (move_zero[2]) begin
        park_wr_data <= '0;
      end else if (tile_kind == WORD_ROW) begin
        park_wr_data <= sram_read_data;
      end else begin
        park_wr_data <= {32'd0, load_half};
      end
    end
  end

  // old entries come back from the tile five cycles after the port request
  always_ff @(posedge clk) begin
    if (reset) begin
      back_valid <= '0;
    end else begin
      back_valid <= {back_valid[4:0], tile_valid & move_park[2]};
    end
  end

  always_ff @(posedge clk) begin
    back_row <= {back_row[4:0], move_row[2]};
    back_cell <= {back_cell[4:0], move_cell[2]};
  end

  always_ff @(posedge clk) begin
    if (back_valid[4]) begin
      returned <= park_rd_data;
    end
  end

  always_comb begin
    back_kind = WORD_NONE;
    back_word = 3'(back_row[5]);
    back_second = 1'b0;
    back_pair = '0;
    if (back_row[5] <= 4'(TILE)) begin
      back_kind = WORD_ROW;
    end else if (back_row[5] < 4'(DIAGONAL_ROW)) begin
      back_kind = WORD_PAIR;
      back_pair = 3'((back_row[5] - 4'(TILE + 1)) >> 1);
      back_second = ~(back_row[5][0] ^ TILE[0]);
      back_word = 3'(TILE + 1) + back_pair;
    end else if (back_row[5] == 4'(DIAGONAL_ROW)) begin
      back_kind = WORD_SHARED;
    end
  end

  // the first entry of a pair waits for the second, one row period later
  for (genvar index = 0; index < PAIR_SLOTS; index++) begin : g_hold
    assign hold_push[index] = back_valid[5] & (back_kind == WORD_PAIR) & ~back_second
                            & (back_pair == 3'(index));
    assign hold_pop[index] = back_valid[5] & (back_kind == WORD_PAIR) & back_second
                           & (back_pair == 3'(index));

    if (HOLD_DEPTH == 1) begin : g_single
      always_ff @(posedge clk) begin
        if (hold_push[index]) begin
          hold[index][0] <= returned[31:0];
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
            hold[index][0] <= returned[31:0];
          end else begin
            hold[index][1] <= returned[31:0];
          end
        end
      end
    end
  end

  always_comb begin
    held_first = hold[0][0];
    for (int index = 1; index < PAIR_SLOTS; index++) begin
      if (back_pair == 3'(index)) begin
        held_first = hold[index][0];
      end
    end
  end

  always_comb begin
    queue_push = back_valid[5] & ~(back_kind == WORD_PAIR & ~back_second) & (back_kind != WORD_NONE);
    push_merge = (back_kind == WORD_SHARED);
    push_high = (back_cell[5] >= 5'd15);
    push_address = word_address(back_cell[5], back_word);
    push_data = returned;
    if (back_kind == WORD_SHARED) begin
      push_address = shared_address(back_cell[5]);
      push_data = {returned[31:0], returned[31:0]};
    end else if (back_kind == WORD_PAIR) begin
      push_data = {returned[31:0], held_first};
    end
  end

  // park writes use the cycles that loads leave free; the shared word is
  // read and merged at the head of the queue, and nothing behind it goes first
  assign port_free = ~load_read & ~entry_read & ~sequence_read;
  assign merge_start = port_free & (queue_count != 3'd0) & queue_merge[0] & ~merge_reading;
  assign merge_done = merge_reading & (merge_wait == 3'd0);
  assign merged = queue_high[0] ? {queue_data[0][63:32], sram_read_data[31:0]}
                                : {sram_read_data[63:32], queue_data[0][31:0]};
  assign queue_pop = port_free & (queue_count != 3'd0) & ~queue_merge[0];

  always_comb begin
    sram_request = 1'b0;
    sram_write = 1'b0;
    sram_address = queue_address[0];
    if (load_read) begin
      sram_request = 1'b1;
      sram_address = load_address;
    end else if (entry_read) begin
      sram_request = 1'b1;
      sram_address = read_address;
    end else if (sequence_read) begin
      sram_request = 1'b1;
      sram_address = sequence_address;
    end else if (queue_pop) begin
      sram_request = 1'b1;
      sram_write = 1'b1;
    end else if (merge_start) begin
      sram_request = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_reading <= 1'b0;
      merge_wait <= '0;
    end else if (merge_start) begin
      merge_reading <= 1'b1;
      merge_wait <= 3'd2;
    end else if (merge_done) begin
      merge_reading <= 1'b0;
    end else if (merge_wait != 3'd0) begin
      merge_wait <= merge_wait - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (merge_done) begin
      queue_data[0] <= merged;
      queue_merge[0] <= 1'b0;
    end
    if (queue_pop) begin
      for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
        queue_address[index] <= queue_address[index+1];
        queue_data[index] <= queue_data[index+1];
        queue_merge[index] <= queue_merge[index+1];
        queue_high[index] <= queue_high[index+1];
      end
    end
    if (queue_push) begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (3'(index) == queue_count - {2'b00, queue_pop}) begin
          queue_address[index] <= push_address;
          queue_data[index] <= push_data;
          queue_merge[index] <= push_merge;
          queue_high[index] <= push_high;
        end
      end
    end
  end

  // macro
  sse_sram_256x64 u_sram (
    .clk(clk),
    .reset(reset),
    .request(sram_request),
    .write(sram_write),
    .address(sram_address),
    .write_data(queue_data[0]),
    .read_data(sram_read_data)
  );

  // entry reads for readout
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[RESULT_DELAY-2:0], entry_read};
    end
  end

  always_ff @(posedge clk) begin
    read_half <= {read_half[RESULT_DELAY-2:0], read_high};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      magnitude_valid <= '0;
    end else begin
      magnitude_valid <= {magnitude_valid[MAGNITUDE_DELAY-2:0], command_q_valid & (op == OP_MAGNITUDE)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_valid[RESULT_DELAY-1] | norm_valid | magnitude_valid[MAGNITUDE_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[RESULT_DELAY-1]) begin
      result <= {32'd0, read_half[RESULT_DELAY-1] ? sram_read_data[63:32] : sram_read_data[31:0]};
    end else if (norm_valid) begin
      result <= {28'd0, norm_sum};
    end else if (magnitude_valid[MAGNITUDE_DELAY-1]) begin
      result <= park_rd_data;
    end
  end

  // norm and solve load: the cell's eight words, then its half of the shared
  // word, one entry a cycle and one macro read every other cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_active <= 1'b0;
    end else if (command_q_valid && (op == OP_NORM || op == OP_SOLVE)) begin
      sequence_active <= 1'b1;
    end else if (sequence_step == 5'(SOLVE_STEPS - 1)) begin
      sequence_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_q_valid && (op == OP_NORM || op == OP_SOLVE)) begin
      sequence_norm <= (op == OP_NORM);
      sequence_cell <= read_cell;
      sequence_exponent <= exponent;
      sequence_slot <= solve_slot;
      sequence_step <= '0;
    end else if (sequence_active) begin
      sequence_step <= sequence_step + 5'd1;
    end
  end

  assign sequence_read = sequence_active & ~sequence_step[0];
  assign sequence_address = (sequence_step[4:1] == 4'(SOLVE_WORDS - 1)) ? shared_address(sequence_cell)
                                                                         : word_address(sequence_cell, sequence_step[3:1]);

  // the macro output holds a word for the two cycles of its entries
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[1:0], sequence_active};
    end
  end

  always_ff @(posedge clk) begin
    step_norm <= {step_norm[1:0], sequence_norm};
    step_index <= {step_index[1:0], sequence_step};
  end

  assign step_word = step_index[2][4:1];
  assign step_high = step_index[2][0];

  // the other cell's half of the shared word is skipped
  always_comb begin
    step_used = 1'b1;
    step_entry = step_high ? sram_read_data[63:32] : sram_read_data[31:0];
    step_target = step_high ? 5'(TILE + 1) + 5'(step_word) : 5'(step_word);
    if (step_word == 4'(SOLVE_WORDS - 1)) begin
      step_used = ~step_high;
      step_entry = (sequence_cell >= 5'd15) ? sram_read_data[63:32] : sram_read_data[31:0];
      step_target = 5'(DIAGONAL_ENTRY);
    end else if (step_word > 4'(TILE)) begin
      step_target = {step_word, step_high};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end else begin
      held_valid <= step_valid[2] & step_used;
      held_last <= step_valid[2] & (step_index[2] == 5'(SOLVE_STEPS - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[2]) begin
      held_norm <= step_norm[2];
      held_entry <= step_entry;
      held_target <= step_target;
    end
  end

  // scaled entries into the slot
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded_valid <= 1'b0;
    end else begin
      loaded_valid <= held_valid & ~held_norm;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && !held_norm) begin
      loaded_data <= {scale_part(held_entry[31:16], sequence_exponent),
                      scale_part(held_entry[15:0], sequence_exponent)};
      loaded_addr <= {sequence_slot, held_target};
    end
  end

  // norm: 4 to the power of the bit length of every part
  always_ff @(posedge clk) begin
    if (reset) begin
      length_valid <= 1'b0;
      length_last <= 1'b0;
    end else begin
      length_valid <= held_valid & held_norm;
      length_last <= held_valid & held_norm & held_last;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && held_norm) begin
      length[0] <= bit_length(held_entry[15:0]);
      length[1] <= bit_length(held_entry[31:16]);
    end
  end

  assign norm_terms = norm_term(length[0]) + norm_term(length[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      terms_valid <= 1'b0;
      terms_last <= 1'b0;
    end else begin
      terms_valid <= length_valid;
      terms_last <= length_valid & length_last;
    end
  end

  always_ff @(posedge clk) begin
    if (length_valid) begin
      terms <= norm_terms;
    end
  end

  always_ff @(posedge clk) begin
    if (command_q_valid && op == OP_NORM) begin
      norm_sum <= '0;
    end else if (terms_valid) begin
      norm_sum <= norm_sum + terms;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= terms_last;
    end
  end

endmodule
