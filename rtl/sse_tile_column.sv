module sse_tile_column
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int ENGINES = TILE_ENGINES,
  parameter int FRAME_CYCLES = frame_cycles(ENGINES),
  parameter int CHAIN_W = 4,
  parameter int TAG_W = 16,
  parameter int SNAP_DEPTH = snap_depth(ENGINES)
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_enable,
  input  logic                                 busy,
  input  logic                                 jacobi,
  input  logic [FRAME_CYCLES-1:0]              phase,

  input  logic                                 tile_odd,
  input  logic [CELLS_PER_TILE-1:0][3:0]       row,
  input  logic [CELLS_PER_TILE-1:0]            use_snap,
  input  logic [CELLS_PER_TILE-1:0]            snap_b,
  input  logic [2:0]                           diagonal_engine,
  input  logic [FRAME_CYCLES-1:0]              diagonal_phase,
  input  logic [CHAIN_W-1:0]                   diagonal_stage,

  input  logic [SNAP_DEPTH-1:0]                snap_valid,
  input  logic [SNAP_DEPTH-1:0][1:0]           snap_slot,
  input  logic [SNAP_DEPTH-1:0][63:0]          snap_data,

  input  logic [CELLS_PER_TILE-1:0][DIR_W-1:0] dir_word,

  input  logic [1:0]                           jacobi_valid,
  input  logic [1:0][2:0]                      jacobi_op,
  input  logic [1:0][TAG_W-1:0]                jacobi_tag,
  input  logic [1:0][2*DATA_W-1:0]             jacobi_x,
  input  logic [1:0][DIR_W-1:0]                jacobi_dir,
  input  logic [2*DATA_W-1:0]                  jacobi_aux,
  input  logic [3:0]                           pair_row,

  output logic [ENGINES-1:0]                   engine_clock,
  output logic [ENGINES-1:0]                   issue_valid,
  output logic [ENGINES-1:0][2:0]              issue_op,
  output logic [ENGINES-1:0][TAG_W-1:0]        issue_tag,
  output logic [ENGINES-1:0][2*DATA_W-1:0]     issue_x,
  output logic [ENGINES-1:0][DIR_W-1:0]        issue_dir,
  output logic [2*DATA_W-1:0]                  issue_aux,

  output logic [ENGINES-1:0]                   read_valid,
  output logic [ENGINES-1:0][1:0]              read_slot,

  input  logic [ENGINES-1:0]                   out_valid,
  input  logic [ENGINES-1:0][TAG_W-1:0]        out_tag,
  input  logic [ENGINES-1:0][2*DATA_W-1:0]     out_x,
  input  logic                                 out_dir_valid,
  input  logic [TAG_W-1:0]                     out_dir_tag,
  input  logic [DIR_W-1:0]                     out_dir_word,

  output logic                                 emit_valid,
  output logic [BCAST_W-1:0]                   emit_word
);

  localparam int EMIT_DEPTH = emit_base(ENGINES) + PAIR_EMIT_SHIFT;
  localparam int CHAIN_WIDTH = 2 + 2 * DATA_W;
  localparam logic [2:0] OP_BOUNDARY = 3'd0;
  localparam logic [2:0] OP_INTERNAL = 3'd1;

  function automatic int diagonal_depth();
    int depth;
    depth = 1;
    for (int tile = 1; tile < TILES; tile++) begin
      depth = max_int(depth, chain_stage(tile, 1, ENGINES));
    end
    return depth;
  endfunction

  // tile used to look up the fixed timing of a position's x source
  function automatic int fixed_tile(input int position);
    if (position == 1) begin
      return 0;
    end
    if (position >= 3 && position <= TILES + 1) begin
      return position - 2;
    end
    return 0;
  endfunction

  function automatic logic [2*DATA_W-1:0] widen(input logic [31:0] sample);
    logic [DATA_W-1:0] real_part;
    logic [DATA_W-1:0] imag_part;
    real_part = {{(DATA_W-ENTRY_W-FRAC_W){sample[15]}}, sample[15:0], {FRAC_W{1'b0}}};
    imag_part = {{(DATA_W-ENTRY_W-FRAC_W){sample[31]}}, sample[31:16], {FRAC_W{1'b0}}};
    return {imag_part, real_part};
  endfunction

  logic [CELLS_PER_TILE-1:0]                     source_valid;
  logic [CELLS_PER_TILE-1:0][1:0]                source_slot;
  logic [CELLS_PER_TILE-1:0][2*DATA_W-1:0]       source_x;
  logic                                          busy_clock;

  sse_clock_gate u_busy_gate (
    .clk(clk),
    .enable(busy | reset),
    .test_enable(test_enable),
    .gated_clock(busy_clock)
  );

  // x delay chains and snapshot taps, one x source a position
  for (genvar position = 0; position < CELLS_PER_TILE; position++) begin : g_source
    localparam int TILE = fixed_tile(position);
    localparam bit MAY_SNAP = (position >= 1 && position <= TILES + 1);
    localparam bit MAY_CHAIN = (position != 2);
    localparam int SNAP_STAGE = MAY_SNAP ? snap_stage(TILE, position, ENGINES) : 1;

    logic                    chain_valid;
    logic [CHAIN_WIDTH-1:0] chain_data;

    if (MAY_CHAIN && position != 1) begin : g_chain
      localparam int SOURCE = x_source(0, position);
      localparam int SOURCE_ENGINE = position_engine(SOURCE, ENGINES);
      localparam int DEPTH = chain_stage(0, position, ENGINES);
      localparam int CAPTURE_PHASE = chain_phase(0, position, ENGINES);

      sse_tile_xbuf #(
        .DEPTH(DEPTH),
        .WIDTH(CHAIN_WIDTH),
        .STAGE_W(CHAIN_W)
      ) u_chain (
        .clk(clk),
        .reset(reset),
        .test_enable(test_enable),
        .capture(busy & phase[CAPTURE_PHASE]),
        .valid_in(out_valid[SOURCE_ENGINE]),
        .data_in({out_tag[SOURCE_ENGINE][6:5], out_x[SOURCE_ENGINE]}),
        .stage(CHAIN_W'(DEPTH)),
        .valid_out(chain_valid),
        .data_out(chain_data)
      );
    end else if (position == 1) begin : g_diagonal
      logic                    diagonal_valid;
      logic [CHAIN_WIDTH-1:0] diagonal_data;

      always_comb begin
        diagonal_valid = out_valid[0];
        diagonal_data = {out_tag[0][6:5], out_x[0]};
        for (int engine = 1; engine < ENGINES; engine++) begin
          if (diagonal_engine == 3'(engine)) begin
            diagonal_valid = out_valid[engine];
            diagonal_data = {out_tag[engine][6:5], out_x[engine]};
          end
        end
      end

      sse_tile_xbuf #(
        .DEPTH(diagonal_depth()),
        .WIDTH(CHAIN_WIDTH),
        .STAGE_W(CHAIN_W)
      ) u_chain (
        .clk(clk),
        .reset(reset),
        .test_enable(test_enable),
        .capture(busy & (|(phase & diagonal_phase))),
        .valid_in(diagonal_valid),
        .data_in(diagonal_data),
        .stage(diagonal_stage),
        .valid_out(chain_valid),
        .data_out(chain_data)
      );
    end else begin : g_no_chain
      assign chain_valid = 1'b0;
      assign chain_data = '0;
    end

    if (MAY_SNAP) begin : g_snap
      logic [31:0] sample;

      assign sample = snap_b[position] ? snap_data[SNAP_STAGE-1][63:32]
                                       : snap_data[SNAP_STAGE-1][31:0];

      always_comb begin
        if (use_snap[position]) begin
          source_valid[position] = snap_valid[SNAP_STAGE-1];
          source_slot[position] = snap_slot[SNAP_STAGE-1];
          source_x[position] = widen(sample);
        end else begin
          source_valid[position] = chain_valid;
          source_slot[position] = chain_data[CHAIN_WIDTH-1 -: 2];
          source_x[position] = chain_data[2*DATA_W-1:0];
        end
      end
    end else begin : g_chain_only
      assign source_valid[position] = chain_valid;
      assign source_slot[position] = chain_data[CHAIN_WIDTH-1 -: 2];
      assign source_x[position] = chain_data[2*DATA_W-1:0];
    end
  end

  // issue registers, one op a cycle on every engine
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_issue
    logic                  next_valid;
    logic [2:0]            next_op;
    logic [TAG_W-1:0]      next_tag;
    logic [2*DATA_W-1:0]   next_x;
    logic [DIR_W-1:0]      next_dir;
    logic                  issue_clock;
    logic [4:0]            active_count;
    logic                  engine_enable;
    logic [ENGINE_FACTOR_DELAY-1:1] line_valid;
    logic [ENGINE_FACTOR_DELAY-1:1][1:0] line_slot;
    logic                  valid_q;
    logic [2:0]            op_q;
    logic [TAG_W-1:0]      tag_q;
    logic [2*DATA_W-1:0]   x_q;
    logic [DIR_W-1:0]      dir_q;
    logic                  solve_valid;
    logic [2:0]            solve_op;
    logic [TAG_W-1:0]      solve_tag;
    logic [2*DATA_W-1:0]   solve_x;
    logic [DIR_W-1:0]      solve_dir;

    // only engines 0 and 1 take part in the Jacobi steps
    if (engine < 2) begin : g_solve
      assign solve_valid = jacobi_valid[engine];
      assign solve_op = jacobi_op[engine];
      assign solve_tag = jacobi_tag[engine];
      assign solve_x = jacobi_x[engine];
      assign solve_dir = jacobi_dir[engine];
    end else begin : g_no_solve
      assign solve_valid = 1'b0;
      assign solve_op = '0;
      assign solve_tag = '0;
      assign solve_x = '0;
      assign solve_dir = '0;
    end

    always_comb begin
      next_valid = 1'b0;
      next_op = OP_INTERNAL;
      next_tag = '0;
      next_x = '0;
      next_dir = '0;
      for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
        if (engine * FRAME_CYCLES + cycle < CELLS_PER_TILE
            && phase[(cycle + ISSUE_BASE - 1) % FRAME_CYCLES]) begin
          next_valid = source_valid[engine * FRAME_CYCLES + cycle];
          next_op = (engine * FRAME_CYCLES + cycle < 2) ? OP_BOUNDARY : OP_INTERNAL;
          next_tag = TAG_W'({1'b1, source_slot[engine * FRAME_CYCLES + cycle],
                             5'(engine * FRAME_CYCLES + cycle)});
          next_x = source_x[engine * FRAME_CYCLES + cycle];
          next_dir = dir_word[engine * FRAME_CYCLES + cycle];
        end
      end
      if (jacobi) begin
        next_valid = solve_valid;
        next_op = solve_op;
        next_tag = solve_tag;
        next_x = solve_x;
        next_dir = solve_dir;
      end
    end

    sse_clock_gate u_issue_gate (
      .clk(clk),
      .enable(next_valid | reset),
      .test_enable(test_enable),
      .gated_clock(issue_clock)
    );

    always_ff @(posedge busy_clock) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= next_valid;
      end
    end

    always_ff @(posedge issue_clock) begin
      op_q <= next_op;
      tag_q <= next_tag;
      x_q <= next_x;
      dir_q <= next_dir;
    end

    assign issue_valid[engine] = valid_q;
    assign issue_op[engine] = op_q;
    assign issue_tag[engine] = tag_q;
    assign issue_x[engine] = x_q;
    assign issue_dir[engine] = dir_q;

    if (engine == 0) begin : g_aux
      always_ff @(posedge issue_clock) begin
        issue_aux <= jacobi ? jacobi_aux : '0;
      end
    end

    // engine clock runs from an issue until its last output has left
    always_ff @(posedge busy_clock) begin
      if (reset) begin
        active_count <= '0;
      end else if (issue_valid[engine]) begin
        active_count <= 5'(ENGINE_X_DELAY);
      end else if (active_count != '0) begin
        active_count <= active_count - 5'd1;
      end
    end

    assign engine_enable = issue_valid[engine] | (active_count != '0) | reset;

    sse_clock_gate u_engine_gate (
      .clk(clk),
      .enable(engine_enable),
      .test_enable(test_enable),
      .gated_clock(engine_clock[engine])
    );

    // slot of each op until its factor read
    always_ff @(posedge engine_clock[engine]) begin
      if (reset) begin
        line_valid <= '0;
      end else begin
        line_valid[1] <= issue_valid[engine] & !issue_tag[engine][15];
        for (int index = 2; index < ENGINE_FACTOR_DELAY; index++) begin
          line_valid[index] <= line_valid[index-1];
        end
      end
    end

    always_ff @(posedge engine_clock[engine]) begin
      line_slot[1] <= issue_tag[engine][6:5];
      for (int index = 2; index < ENGINE_FACTOR_DELAY; index++) begin
        line_slot[index] <= line_slot[index-1];
      end
    end

    assign read_valid[engine] = line_valid[ENGINE_FACTOR_DELAY-1];
    assign read_slot[engine] = line_slot[ENGINE_FACTOR_DELAY-1];
  end

  // boundary words, held back on odd tiles so that a lane pair never collides
  logic                               source_word_valid;
  logic [BCAST_W-1:0]                 source_word;
  logic [EMIT_DEPTH-1:0]              emit_line_valid;
  logic [EMIT_DEPTH-1:0][BCAST_W-1:0] emit_line_word;
  logic [1:0]                         emit_tap;

  assign source_word_valid = out_dir_valid;
  // Jacobi words carry the pair's first row and say left or right in bit 0
  always_comb begin
    if (out_dir_tag[15]) begin
      source_word = {out_dir_tag[0] ? KIND_RIGHT : KIND_LEFT, pair_row, out_dir_word};
    end else begin
      source_word = {KIND_QR, row[out_dir_tag[0]], out_dir_word};
    end
  end

  always_ff @(posedge busy_clock) begin
    if (reset) begin
      emit_line_valid <= '0;
    end else begin
      emit_line_valid[0] <= source_word_valid;
      for (int index = 1; index < EMIT_DEPTH; index++) begin
        emit_line_valid[index] <= emit_line_valid[index-1];
      end
    end
  end

  always_ff @(posedge busy_clock) begin
    emit_line_word[0] <= source_word;
    for (int index = 1; index < EMIT_DEPTH; index++) begin
      emit_line_word[index] <= emit_line_word[index-1];
    end
  end

  assign emit_tap = 2'(emit_base(ENGINES)) + (tile_odd ? 2'(PAIR_EMIT_SHIFT) : 2'd0);

  always_comb begin
    emit_valid = source_word_valid;
    emit_word = source_word;
    for (int index = 1; index <= EMIT_DEPTH; index++) begin
      if (emit_tap == 2'(index)) begin
        emit_valid = emit_line_valid[index-1];
        emit_word = emit_line_word[index-1];
      end
    end
  end

endmodule
