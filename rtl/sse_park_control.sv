module sse_park_control
  import sse_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        command_valid,
  input  logic [31:0] command,

  output logic [4:0]  sram_op,
  output logic [4:0]  sram_index,
  output logic [4:0]  sram_cell,
  output logic [3:0]  sram_shared,
  output logic [2:0]  sram_tile,
  output logic [5:0]  action_op,
  output logic [4:0]  action_index,
  output logic [1:0]  action_slot,
  output logic [2:0]  action_flags,
  output logic        action_upper,
  output logic        scale_right,
  output logic [4:0]  scale_amount
);

  localparam logic [2:0] OP_ROW = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_NORM = 3'd3;
  localparam logic [2:0] OP_SOLVE = 3'd4;
  localparam logic [2:0] OP_MAGNITUDE = 3'd5;

  // one bit an operation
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

  // Stages of a row move after its load read: the load data is at the tile
  // port 4 cycles after the read, the shared word is read one cycle after
  // the port, and the park write takes the tile's answer in the cycle in
  // which it arrives, since the tile holds it only until its next read. The
  // row scheduler holds a command back while its macro cycles are taken by
  // an earlier one.
  localparam int MOVE_STAGE = 4;
  localparam int MERGE_STAGE = 5;
  localparam int PARK_STAGE = 8;
  localparam int ENTRY_DELAY = 4;
  localparam int TAKE_DELAY = 4;
  localparam int NORM_DELAY = 2;
  localparam int MAGNITUDE_DELAY = 5;
  localparam int SEQUENCE_STEPS = 18;
  localparam int SHARED_WORD = 8;

  logic        command_q_valid;
  logic [20:0] command_q;
  logic [2:0]  op;
  logic        row_command;
  logic        load_now;
  logic        merge_now;
  logic        park_now;
  logic        entry_now;
  logic        word_now;
  logic [4:0]  sram_index_next;
  logic [4:0]  sram_cell_next;

  // row moves in flight
  logic [PARK_STAGE:1]      stage_valid;
  logic [PARK_STAGE:1][3:0] stage_row;
  logic [PARK_STAGE:1]      stage_park;
  logic [PARK_STAGE:1][4:0] stage_cell;
  logic [MOVE_STAGE:1]      stage_load;
  logic [MOVE_STAGE:1]      stage_zero;
  logic [MOVE_STAGE:1][1:0] stage_slot;
  logic [MOVE_STAGE:1]      stage_upper;

  // entry reads, magnitudes
  logic [4:0]                read_tile;
  logic [4:0]                read_entry;
  logic [3:0]                entry_word;
  logic                      entry_high;
  logic [ENTRY_DELAY:1]      entry_valid;
  logic [ENTRY_DELAY:1][2:0] entry_tile;
  logic [ENTRY_DELAY:1]      entry_upper;
  logic [MAGNITUDE_DELAY:1]  magnitude_valid;

  // norm and scaled load
  logic                      sequence_active;
  logic                      sequence_norm;
  logic [4:0]                sequence_step;
  logic [4:0]                sequence_cell;
  logic [1:0]                sequence_slot;
  logic [TAKE_DELAY:1]       take_valid;
  logic [TAKE_DELAY:1][4:0]  take_step;
  logic [TAKE_DELAY:1]       take_norm;
  logic [NORM_DELAY:1]       norm_finish;
  logic signed [4:0]         exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_q_valid <= 1'b0;
    end else begin
      command_q_valid <= command_valid;
    end
  end

  // bits 28:21 are never used
  always_ff @(posedge clk) begin
    if (command_valid) begin
      op <= command[31:29];
      command_q <= command[20:0];
    end
  end

  assign row_command = command_q_valid & (op == OP_ROW);
  assign exponent = signed'(command_q[20:16]);

  // delay lines
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      entry_valid <= '0;
      magnitude_valid <= '0;
      take_valid <= '0;
      norm_finish <= '0;
    end else begin
      stage_valid <= {stage_valid[PARK_STAGE-1:1], row_command};
      entry_valid <= {entry_valid[ENTRY_DELAY-1:1], command_q_valid & (op == OP_READ)};
      magnitude_valid <= {magnitude_valid[MAGNITUDE_DELAY-1:1], command_q_valid & (op == OP_MAGNITUDE)};
      take_valid <= {take_valid[TAKE_DELAY-1:1], sequence_active};
      norm_finish <= {norm_finish[NORM_DELAY-1:1],
                      take_valid[TAKE_DELAY] & take_norm[TAKE_DELAY]
                      & (take_step[TAKE_DELAY] == 5'(SEQUENCE_STEPS - 1))};
    end
  end

  always_ff @(posedge clk) begin
    stage_row <= {stage_row[PARK_STAGE-1:1], command_q[18:15]};
    stage_park <= {stage_park[PARK_STAGE-1:1], command_q[14]};
    stage_cell <= {stage_cell[PARK_STAGE-1:1], command_q[13:9]};
    stage_load <= {stage_load[MOVE_STAGE-1:1], command_q[8]};
    stage_zero <= {stage_zero[MOVE_STAGE-1:1], command_q[7]};
    stage_upper <= {stage_upper[MOVE_STAGE-1:1], command_q[6:2] >= 5'd15};
    stage_slot <= {stage_slot[MOVE_STAGE-1:1], command_q[1:0]};
    entry_tile <= {entry_tile[ENTRY_DELAY-1:1], command_q[12:10]};
    entry_upper <= {entry_upper[ENTRY_DELAY-1:1], entry_high};
    take_step <= {take_step[TAKE_DELAY-1:1], sequence_step};
    take_norm <= {take_norm[TAKE_DELAY-1:1], sequence_norm};
  end

  // norm and scaled load: the cell's eight words, then its shared word, one
  // entry a cycle and one macro read every other cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_active <= 1'b0;
    end else if (command_q_valid && (op == OP_NORM || op == OP_SOLVE)) begin
      sequence_active <= 1'b1;
    end else if (sequence_step == 5'(SEQUENCE_STEPS - 1)) begin
      sequence_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_q_valid && (op == OP_NORM || op == OP_SOLVE)) begin
      sequence_norm <= (op == OP_NORM);
      sequence_cell <= command_q[9:5];
      sequence_slot <= command_q[15:14];
      sequence_step <= '0;
    end else if (sequence_active) begin
      sequence_step <= sequence_step + 5'd1;
    end
  end

  // scale: a rounded right shift by the exponent, or a left shift
  always_ff @(posedge clk) begin
    if (reset) begin
      scale_right <= 1'b0;
      scale_amount <= '0;
    end else if (command_q_valid && op == OP_SOLVE) begin
      scale_right <= (exponent > 5'sd0);
      scale_amount <= (exponent > 5'sd0) ? 5'(exponent) : 5'(-exponent);
    end
  end

  // Word and half of entry e of a cell in tile t: rows up to t pair the two
  // columns, the rest of column 15 - t pairs adjacent rows, and the diagonal
  // (entry 16) shares the word of cells c and c + 15.
  assign read_tile = 5'(command_q[12:10]);
  assign read_entry = command_q[4:0];

  always_comb begin
    entry_word = 4'(read_entry);
    entry_high = 1'b0;
    if (read_entry == 5'(CELLS_PER_TILE - 1)) begin
      entry_word = 4'(SHARED_WORD);
      entry_high = (command_q[9:5] >= 5'd15);
    end else if (read_entry > read_tile) begin
      if (read_entry <= 2 * read_tile + 5'd1) begin
        entry_word = 4'(read_entry - read_tile - 5'd1);
        entry_high = 1'b1;
      end else begin
        entry_word = 4'(read_tile + 5'd1 + ((read_entry - 2 * read_tile - 5'd2) >> 1));
        entry_high = read_entry[0];
      end
    end
  end

  // macro accesses
  assign load_now = row_command & command_q[8];
  assign merge_now = stage_valid[MERGE_STAGE] & stage_park[MERGE_STAGE] & stage_row[MERGE_STAGE][3];
  assign park_now = stage_valid[PARK_STAGE] & stage_park[PARK_STAGE];
  assign entry_now = command_q_valid & (op == OP_READ);
  assign word_now = sequence_active & ~sequence_step[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_op <= '0;
    end else begin
      sram_op <= '0;
      if (load_now) begin
        sram_op[SRAM_LOAD] <= 1'b1;
      end else if (merge_now) begin
        sram_op[SRAM_MERGE] <= 1'b1;
      end else if (park_now) begin
        sram_op[SRAM_PARK] <= 1'b1;
      end else if (entry_now) begin
        sram_op[SRAM_ENTRY] <= 1'b1;
      end else if (word_now) begin
        sram_op[SRAM_WORD] <= 1'b1;
      end
    end
  end

  always_comb begin
    sram_index_next = 5'(sequence_step[4:1]);
    sram_cell_next = sequence_cell;
    if (load_now) begin
      sram_index_next = 5'(command_q[18:15]);
      sram_cell_next = command_q[6:2];
    end else if (merge_now) begin
      sram_index_next = 5'(stage_row[MERGE_STAGE]);
      sram_cell_next = stage_cell[MERGE_STAGE];
    end else if (park_now) begin
      sram_index_next = 5'(stage_row[PARK_STAGE]);
      sram_cell_next = stage_cell[PARK_STAGE];
    end else if (entry_now) begin
      sram_index_next = 5'(entry_word);
      sram_cell_next = command_q[9:5];
    end
  end

  // cells c and c + 15 share a word at 240 + (c mod 15)
  always_ff @(posedge clk) begin
    sram_index <= sram_index_next;
    sram_cell <= sram_cell_next;
    sram_shared <= (sram_cell_next >= 5'd15) ? 4'(sram_cell_next - 5'd15) : 4'(sram_cell_next);
  end

  always_ff @(posedge clk) begin
    if (entry_now) begin
      sram_tile <= command_q[12:10];
    end
  end

  // tile port, results and entry steps
  always_ff @(posedge clk) begin
    if (reset) begin
      action_op <= '0;
    end else begin
      action_op <= '0;
      if (stage_valid[MOVE_STAGE]) begin
        action_op[ACTION_MOVE] <= 1'b1;
      end else if (command_q_valid && op == OP_MAGNITUDE) begin
        action_op[ACTION_MAGNITUDE] <= 1'b1;
      end else if (take_valid[TAKE_DELAY]) begin
        action_op[ACTION_TAKE] <= 1'b1;
      end else if (entry_valid[ENTRY_DELAY]) begin
        action_op[ACTION_ENTRY_RESULT] <= 1'b1;
      end else if (norm_finish[NORM_DELAY]) begin
        action_op[ACTION_NORM_RESULT] <= 1'b1;
      end else if (magnitude_valid[MAGNITUDE_DELAY]) begin
        action_op[ACTION_MAGNITUDE_RESULT] <= 1'b1;
      end
    end
  end

  // flags: {zero, load, park} of a move, norm in bit 0 of a step, the tile of
  // an entry result; upper picks the half of the macro word
  always_ff @(posedge clk) begin
    if (stage_valid[MOVE_STAGE]) begin
      action_index <= 5'(stage_row[MOVE_STAGE]);
      action_slot <= stage_slot[MOVE_STAGE];
      action_flags <= {stage_zero[MOVE_STAGE], stage_load[MOVE_STAGE], stage_park[MOVE_STAGE]};
      action_upper <= stage_upper[MOVE_STAGE];
    end else if (command_q_valid && op == OP_MAGNITUDE) begin
      action_slot <= command_q[15:14];
    end else if (take_valid[TAKE_DELAY]) begin
      action_index <= take_step[TAKE_DELAY];
      action_slot <= sequence_slot;
      action_flags <= {2'b00, take_norm[TAKE_DELAY]};
      action_upper <= take_step[TAKE_DELAY][0];
      if (take_step[TAKE_DELAY][4:1] == 4'(SHARED_WORD)) begin
        action_upper <= (sequence_cell >= 5'd15);
      end
    end else if (entry_valid[ENTRY_DELAY]) begin
      action_flags <= entry_tile[ENTRY_DELAY];
      action_upper <= entry_upper[ENTRY_DELAY];
    end
  end

endmodule
