module sse_tile
  import sse_pkg::*;
#(
  parameter int TILE_ENGINES = sse_timing_pkg::TILE_ENGINES
) (
  input  logic                                clk,
  input  logic                                ctl_reset,
  input  logic [2:0]                          tile_id,

  input  logic                                ctl_frame,
  input  logic [1:0]                          ctl_mode,
  input  logic                                ctl_snap_valid,
  input  logic [1:0]                          ctl_snap_slot,
  input  logic [15:0]                         ctl_command,
  input  logic [63:0]                         snap_data,
  output logic [1:0]                          ctl_status,

  output logic [BCAST_W-1:0]                  bcast_out_word,
  output logic                                bcast_out_valid,
  input  logic [BCAST_LANES-1:0][BCAST_W-1:0] bcast_in_word,
  input  logic [BCAST_LANES-1:0]              bcast_in_valid,

  input  logic [1:0]                          park_wr_en,
  input  logic [1:0][PARK_ADDR_W-1:0]         park_wr_addr,
  input  logic [63:0]                         park_wr_data,
  input  logic [1:0]                          park_rd_en,
  input  logic [1:0][PARK_ADDR_W-1:0]         park_rd_addr,
  output logic [63:0]                         park_rd_data,

  output logic [63:0]                         xchg_out_data,
  output logic                                xchg_out_valid,
  input  logic [63:0]                         xchg_in_left,
  input  logic [63:0]                         xchg_in_right,

  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]         scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]         scan_out
);

  localparam int ENGINES = TILE_ENGINES;
  localparam int FRAME_CYCLES = frame_cycles(ENGINES);
  localparam int CHAIN_W = 4;
  localparam int TAG_W = 16;
  localparam int SNAP_DEPTH = sse_timing_pkg::snap_depth(ENGINES);
  localparam logic [1:0] MODE_QR = 2'd1;
  localparam logic [1:0] MODE_JACOBI = 2'd2;

  logic                                  test_enable;
  logic                                  reset;
  logic [2:0]                            tile_id_q;
  logic                                  frame_q;
  logic [1:0]                            mode_q;
  logic                                  snap_valid_q;
  logic [1:0]                            snap_slot_q;
  logic [15:0]                           command_q;
  logic [63:0]                           snap_data_q;
  logic [BCAST_LANES-1:0][BCAST_W-1:0]   lane_word_q;
  logic [BCAST_LANES-1:0]                lane_valid_q;
  logic [1:0]                            park_wr_en_q;
  logic [1:0][PARK_ADDR_W-1:0]           park_wr_addr_q;
  logic [63:0]                           park_wr_data_q;
  logic [1:0]                            park_rd_en_q;
  logic [1:0][PARK_ADDR_W-1:0]           park_rd_addr_q;
  logic [63:0]                           xchg_left_q;
  logic [63:0]                           xchg_right_q;

  logic [FRAME_CYCLES-1:0]                    phase;
  logic                                  busy;
  logic                                  jacobi;
  logic                                  lane_clock;
  logic                                  xchg_clock;

  logic                                  tile_odd;
  logic [CELLS_PER_TILE-1:0][3:0]        row;
  logic [CELLS_PER_TILE-1:0]             use_snap;
  logic [CELLS_PER_TILE-1:0]             snap_b;
  logic [CELLS_PER_TILE-1:0][FRAME_CYCLES-1:0] dir_phase;
  logic [CELLS_PER_TILE-1:0]             dir_previous;
  logic [2:0]                            diagonal_engine;
  logic [FRAME_CYCLES-1:0]                    diagonal_phase;
  logic [CHAIN_W-1:0]                    diagonal_stage;

  logic [SNAP_DEPTH-1:0]                 snap_line_valid;
  logic [SNAP_DEPTH-1:0][1:0]            snap_line_slot;
  logic [SNAP_DEPTH-1:0][63:0]           snap_line_data;

  logic [CELLS_PER_TILE-1:0][DIR_W-1:0]  dir_word;

  logic [ENGINES-1:0]                    engine_clock;
  logic [ENGINES-1:0]                    issue_valid;
  logic [ENGINES-1:0][2:0]               issue_op;
  logic [ENGINES-1:0][TAG_W-1:0]         issue_tag;
  logic [ENGINES-1:0][2*DATA_W-1:0]      issue_x;
  logic [ENGINES-1:0][DIR_W-1:0]         issue_dir;
  logic [ENGINES-1:0]                    read_valid;
  logic [ENGINES-1:0][1:0]               read_slot;
  logic [ENGINES-1:0][31:0]              read_entry;

  logic [ENGINES-1:0]                    out_valid;
  logic [ENGINES-1:0][TAG_W-1:0]         out_tag;
  logic [ENGINES-1:0][31:0]              out_entry;
  logic [ENGINES-1:0][2*DATA_W-1:0]      out_x;
  logic [ENGINES-1:0][31:0]              out_x_entry;
  logic [ENGINES-1:0]                    out_sat;
  logic [ENGINES-1:0]                    out_dir_valid;
  logic [ENGINES-1:0][TAG_W-1:0]         out_dir_tag;
  logic [ENGINES-1:0][DIR_W-1:0]         out_dir_word;
  logic [ENGINES-1:0]                    out_angle_valid;
  logic [ENGINES-1:0][TAG_W-1:0]         out_angle_tag;
  logic [ENGINES-1:0][2*DATA_W-1:0]      out_angle_word;

  logic [2*DATA_W-1:0]                   issue_aux;
  logic [1:0]                            solve_slot;
  logic [1:0][4:0]                       solve_read_position;
  logic [1:0][31:0]                      solve_read_data;
  logic [1:0][4:0]                       send_position;
  logic [1:0][31:0]                      send_data;
  logic [1:0]                            jacobi_valid;
  logic [1:0][2:0]                       jacobi_op;
  logic [1:0][TAG_W-1:0]                 jacobi_tag;
  logic [1:0][2*DATA_W-1:0]              jacobi_x;
  logic [1:0][DIR_W-1:0]                 jacobi_dir;
  logic [2*DATA_W-1:0]                   jacobi_aux;
  logic [1:0]                            solve_entry_valid;
  logic [1:0][31:0]                      solve_entry;
  logic [3:0]                            pair_row;
  logic [1:0][DATA_W-1:0]                magnitude;

  logic                                  emit_valid;
  logic [BCAST_W-1:0]                    emit_word;
  logic                                  emit_clock;
  logic                                  park_rd_valid;
  logic [63:0]                           park_read_data;
  logic                                  park_out_clock;
  logic                                  saturated;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // input pins
  always_ff @(posedge clk) begin
    reset <= ctl_reset;
    tile_id_q <= tile_id;
    mode_q <= ctl_mode;
    snap_slot_q <= ctl_snap_slot;
    command_q <= ctl_command;
    snap_data_q <= snap_data;
    park_wr_addr_q <= park_wr_addr;
    park_wr_data_q <= park_wr_data;
    park_rd_addr_q <= park_rd_addr;
  end

  // Requests are cleared one stage further in, while the pinned reset is
  // high, so a request is taken in every port cycle with ctl_reset low.
  always_ff @(posedge clk) begin
    frame_q <= ctl_frame;
    snap_valid_q <= ctl_snap_valid;
    park_wr_en_q <= park_wr_en;
    park_rd_en_q <= park_rd_en;
  end

  assign jacobi = mode_q == MODE_JACOBI;

  sse_clock_gate u_lane_gate (
    .clk(clk),
    .enable(busy | reset),
    .test_enable(test_enable),
    .gated_clock(lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= bcast_in_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    lane_word_q <= bcast_in_word;
  end

  sse_clock_gate u_xchg_gate (
    .clk(clk),
    .enable(jacobi | reset),
    .test_enable(test_enable),
    .gated_clock(xchg_clock)
  );

  always_ff @(posedge xchg_clock) begin
    xchg_left_q <= xchg_in_left;
    xchg_right_q <= xchg_in_right;
  end

  // frame phase and activity
  sse_tile_control #(
    .ENGINES(ENGINES),
    .FRAME_CYCLES(FRAME_CYCLES)
  ) u_control (
    .clk(clk),
    .reset(reset),
    .frame(frame_q),
    .snap_valid(snap_valid_q & (mode_q == MODE_QR)),
    .jacobi(jacobi),
    .phase(phase),
    .busy(busy)
  );

  sse_tile_fold #(
    .ENGINES(ENGINES),
    .FRAME_CYCLES(FRAME_CYCLES),
    .CHAIN_W(CHAIN_W)
  ) u_fold (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .tile_id(tile_id_q),
    .tile_odd(tile_odd),
    .row(row),
    .use_snap(use_snap),
    .snap_b(snap_b),
    .dir_phase(dir_phase),
    .dir_previous(dir_previous),
    .diagonal_engine(diagonal_engine),
    .diagonal_phase(diagonal_phase),
    .diagonal_stage(diagonal_stage)
  );

  sse_tile_snap #(
    .DEPTH(SNAP_DEPTH)
  ) u_snap (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .frame(frame_q),
    .busy(busy),
    .snap_valid(snap_valid_q & (mode_q == MODE_QR)),
    .snap_slot(snap_slot_q),
    .snap_data(snap_data_q),
    .stage_valid(snap_line_valid),
    .stage_slot(snap_line_slot),
    .stage_data(snap_line_data)
  );

  sse_tile_bcast_rx #(
    .FRAME_CYCLES(FRAME_CYCLES)
  ) u_bcast_rx (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .busy(busy),
    .phase(phase),
    .lane_word(lane_word_q),
    .lane_valid(lane_valid_q),
    .row(row),
    .dir_phase(dir_phase),
    .dir_previous(dir_previous),
    .dir_word(dir_word)
  );

  sse_tile_column #(
    .ENGINES(ENGINES),
    .FRAME_CYCLES(FRAME_CYCLES),
    .CHAIN_W(CHAIN_W),
    .TAG_W(TAG_W),
    .SNAP_DEPTH(SNAP_DEPTH)
  ) u_column (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .busy(busy),
    .jacobi(jacobi),
    .phase(phase),
    .tile_odd(tile_odd),
    .row(row),
    .use_snap(use_snap),
    .snap_b(snap_b),
    .diagonal_engine(diagonal_engine),
    .diagonal_phase(diagonal_phase),
    .diagonal_stage(diagonal_stage),
    .snap_valid(snap_line_valid),
    .snap_slot(snap_line_slot),
    .snap_data(snap_line_data),
    .dir_word(dir_word),
    .jacobi_valid(jacobi_valid),
    .jacobi_op(jacobi_op),
    .jacobi_tag(jacobi_tag),
    .jacobi_x(jacobi_x),
    .jacobi_dir(jacobi_dir),
    .jacobi_aux(jacobi_aux),
    .pair_row(pair_row),
    .engine_clock(engine_clock),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_tag(issue_tag),
    .issue_x(issue_x),
    .issue_dir(issue_dir),
    .issue_aux(issue_aux),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_x(out_x),
    .out_dir_valid(out_dir_valid[0]),
    .out_dir_tag(out_dir_tag[0]),
    .out_dir_word(out_dir_word[0]),
    .emit_valid(emit_valid),
    .emit_word(emit_word)
  );

  // engines, the first one able to vector
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    sse_engine #(
      .VECTORING((engine == 0) ? 1 : 0),
      .TAG_W(TAG_W)
    ) u_engine (
      .clk(engine_clock[engine]),
      .reset(reset),
      .in_valid(issue_valid[engine]),
      .in_op(issue_op[engine]),
      .in_tag(issue_tag[engine]),
      .in_x(issue_x[engine]),
      .in_dir(issue_dir[engine]),
      .in_aux((engine == 0) ? issue_aux : '0),
      .in_entry(read_entry[engine]),
      .out_valid(out_valid[engine]),
      .out_tag(out_tag[engine]),
      .out_entry(out_entry[engine]),
      .out_x(out_x[engine]),
      .out_x_entry(out_x_entry[engine]),
      .out_sat(out_sat[engine]),
      .dir_valid(out_dir_valid[engine]),
      .dir_tag(out_dir_tag[engine]),
      .dir_word(out_dir_word[engine]),
      .angle_valid(out_angle_valid[engine]),
      .angle_tag(out_angle_tag[engine]),
      .angle_word(out_angle_word[engine])
    );
  end

  sse_tile_slots #(
    .ENGINES(ENGINES),
    .FRAME_CYCLES(FRAME_CYCLES),
    .TAG_W(TAG_W)
  ) u_slots (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .tile_id(tile_id_q),
    .phase(phase),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_entry(read_entry),
    .write_valid(out_valid),
    .write_tag(out_tag),
    .write_entry(out_entry),
    .write_second(out_x_entry),
    .solve_slot(solve_slot),
    .solve_read_position(solve_read_position),
    .solve_read_data(solve_read_data),
    .send_position(send_position),
    .send_data(send_data),
    .solve_entry_valid(solve_entry_valid),
    .solve_entry(solve_entry),
    .magnitude(magnitude),
    .park_wr_en(park_wr_en_q),
    .park_wr_addr(park_wr_addr_q),
    .park_wr_data(park_wr_data_q),
    .park_rd_en(park_rd_en_q),
    .park_rd_addr(park_rd_addr_q),
    .park_rd_valid(park_rd_valid),
    .park_rd_data(park_read_data)
  );

  assign saturated = |(out_sat & out_valid);

  // output pins
  sse_clock_gate u_emit_gate (
    .clk(clk),
    .enable(busy | reset),
    .test_enable(test_enable),
    .gated_clock(emit_clock)
  );

  always_ff @(posedge emit_clock) begin
    if (reset) begin
      bcast_out_valid <= 1'b0;
    end else begin
      bcast_out_valid <= emit_valid;
    end
  end

  always_ff @(posedge emit_clock) begin
    bcast_out_word <= emit_word;
  end

  sse_clock_gate u_park_out_gate (
    .clk(clk),
    .enable(park_rd_valid | reset),
    .test_enable(test_enable),
    .gated_clock(park_out_clock)
  );

  always_ff @(posedge park_out_clock) begin
    park_rd_data <= park_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_status <= '0;
    end else begin
      ctl_status <= {busy, saturated};
    end
  end

  // Jacobi sequence and column exchange
  sse_tile_jacobi #(
    .ENGINES(ENGINES),
    .TAG_W(TAG_W)
  ) u_jacobi (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .jacobi(jacobi),
    .command(command_q),
    .tile_id(tile_id_q),
    .lane_word(lane_word_q),
    .lane_valid(lane_valid_q),
    .xchg_left(xchg_left_q),
    .xchg_right(xchg_right_q),
    .slot(solve_slot),
    .read_position(solve_read_position),
    .read_data(solve_read_data),
    .send_position(send_position),
    .send_data(send_data),
    .issue_valid(jacobi_valid),
    .issue_op(jacobi_op),
    .issue_tag(jacobi_tag),
    .issue_x(jacobi_x),
    .issue_dir(jacobi_dir),
    .issue_aux(jacobi_aux),
    .entry_valid(solve_entry_valid),
    .entry_value(solve_entry),
    .out_valid(out_valid[1:0]),
    .out_tag(out_tag[1:0]),
    .out_x_entry(out_x_entry[1:0]),
    .angle_valid(out_angle_valid[0]),
    .angle_tag(out_angle_tag[0]),
    .angle_word(out_angle_word[0]),
    .pair_row(pair_row),
    .xchg_valid(xchg_out_valid),
    .xchg_data(xchg_out_data),
    .magnitude(magnitude)
  );

endmodule
