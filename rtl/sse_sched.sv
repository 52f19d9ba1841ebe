module sse_sched
  import sse_pkg::*;
  import sse_timing_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic [1:0]             buf_bank_full,
  input  logic [71:0]            buf_bank_info,
  output logic                   buf_rd_en,
  output logic                   buf_rd_bank,
  output logic [7:0]             buf_rd_addr,
  input  logic [511:0]           buf_rd_data,
  output logic [1:0]             buf_release,

  output logic                   ctl_frame,
  output logic [1:0]             ctl_mode,
  output logic                   ctl_snap_valid,
  output logic [4:0]             ctl_snap_cell,
  output logic [1:0]             ctl_snap_slot,
  output logic [15:0]            ctl_command,
  output logic [TILES-1:0][63:0] snap_data,
  input  logic [TILES-1:0][1:0]  tile_status,
  output logic [TILES-1:0]       tile_clock_enable,

  output logic                   park_clock_enable,
  output logic                   park_command_valid,
  output logic [31:0]            park_command,
  input  logic [TILES-1:0]       park_result_valid,
  input  logic [TILES-1:0][63:0] park_result,

  output logic                   vstore_step_valid,
  output logic                   vstore_step_first,
  output logic                   vstore_step_half,
  output logic                   vstore_step_odd,
  input  logic                   vstore_step_ready,
  output logic                   vstore_drain_valid,
  output logic                   vstore_drain_half,
  input  logic                   vstore_drain_ready,
  input  logic                   vstore_result_valid,
  input  logic [63:0]            vstore_result_data,
  input  logic                   vstore_result_last,
  output logic                   vstore_result_ready,

  output logic                   res_word_valid,
  output logic [63:0]            res_word_data,
  output logic                   res_word_last,
  input  logic                   res_word_ready
);

  localparam int FIFO_DEPTH = 8;
  localparam int PHASE_W = $clog2(FRAME);
  localparam int DRAIN_CYCLES = 32;

  // a tile holds nothing in flight (15 P + 1) FRAME + 22 cycles after its
  // last snapshot; one frame more is allowed before its root gate may close
  localparam int TILE_QUIET = (15 * ROW_PERIOD + 2) * FRAME + 22;
  localparam int QUIET_W = $clog2(TILE_QUIET + 1);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_QR = 2'd1;
  localparam logic [1:0] MODE_JACOBI = 2'd2;

  localparam int INFO_SHIFT = 31;
  localparam int INFO_READOUT = 30;

  typedef enum logic [2:0] {
    IDLE,
    QR,
    DRAIN,
    SEEK,
    READOUT,
    SOLVE
  } state_t;

  state_t      state;
  logic [PHASE_W-1:0] phase;
  logic        decide;
  logic        load;
  logic        capture;
  logic        frame_start;
  logic        start;
  logic        running;
  logic [5:0]  drain_count;
  logic [QUIET_W-1:0] tile_quiet;
  logic [5:0]  park_quiet;
  logic        tiles_needed;
  logic        parks_needed;
  logic [4:0]  range_cell;
  logic        saturated;
  logic [31:0] status;

  logic        next_bank_full;
  logic [35:0] dwell_info;
  logic [31:0] solve_mask;
  logic        readout_mode;
  logic        issue_valid;
  logic [4:0]  issue_cell;
  logic [1:0]  issue_slot;
  logic [2:0]  issue_shift;
  logic        event_valid;
  logic        event_park;
  logic        event_load;
  logic        event_zero;
  logic [4:0]  event_cell;
  logic [1:0]  event_slot;

  logic        rows_busy;
  logic        rows_command_valid;
  logic [31:0] rows_command;

  logic        readout_start;
  logic        readout_done;
  logic        readout_command_valid;
  logic [31:0] readout_command;

  logic        solve_start;
  logic        solve_done;
  logic        solve_command_valid;
  logic [31:0] solve_command;
  logic [15:0] solve_ctl_command;
  logic        vector_pending;
  logic        vector_done;
  logic        forward_vector;

  logic [3:0]  fifo_count;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        readout_push;
  logic [63:0] readout_push_data;
  logic        readout_push_last;
  logic        solve_push;
  logic [63:0] solve_push_data;
  logic        solve_push_last;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_ready;

  // frame phase: decide, read, shift, capture, then the frame at the tiles
  always_ff @(posedge clk) begin
    if (reset || phase == PHASE_W'(FRAME - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // The buffer data comes 4 cycles after the read and takes a cycle for the
  // input shift, so the decision is made 6 cycles before the capture. The
  // capture keeps its phase, which the tiles and park timing rest on.
  assign decide = (phase == PHASE_W'(FRAME - 2));
  assign load = (phase == PHASE_W'(3 % FRAME));
  assign capture = (phase == PHASE_W'(4 % FRAME));
  assign frame_start = ctl_frame;

  assign solve_mask = {2'b00, dwell_info[29:0]};

  // dwell sequence
  assign start = (state == IDLE) & next_bank_full & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= QR;
          end
        end
        QR: begin
          if (!running) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 6'(DRAIN_CYCLES)) begin
            state <= SEEK;
          end
        end
        SEEK: begin
          if (solve_mask[range_cell] && readout_mode) begin
            state <= READOUT;
          end else if (solve_mask[range_cell]) begin
            state <= SOLVE;
          end else if (range_cell == 5'(RANGE_CELLS - 1)) begin
            state <= IDLE;
          end
        end
        READOUT: begin
          if (readout_done) begin
            if (range_cell == 5'(RANGE_CELLS - 1)) begin
              state <= IDLE;
            end else begin
              state <= SEEK;
            end
          end
        end
        SOLVE: begin
          if (solve_done) begin
            if (range_cell == 5'(RANGE_CELLS - 1)) begin
              state <= IDLE;
            end else begin
              state <= SEEK;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the last park writes settle a fixed time after the last row command
  always_ff @(posedge clk) begin
    if (state != DRAIN || rows_busy) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      range_cell <= '0;
    end else if ((state == SEEK && !solve_mask[range_cell]) || (state == READOUT && readout_done)
                 || (state == SOLVE && solve_done)) begin
      range_cell <= range_cell + 5'd1;
    end
  end

  assign readout_mode = dwell_info[INFO_READOUT];
  assign readout_start = (state == SEEK) & solve_mask[range_cell] & readout_mode;
  assign solve_start = (state == SEEK) & solve_mask[range_cell] & ~readout_mode;

  // saturation seen in the dwell goes into its headers
  always_ff @(posedge clk) begin
    if (reset || start) begin
      saturated <= 1'b0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_status[tile][0]) begin
          saturated <= 1'b1;
        end
      end
    end
  end

  assign status = {27'd0, dwell_info[INFO_SHIFT +: 3], dwell_info[INFO_READOUT], saturated};

  // Root clocks of the tiles and park controllers close while a dwell waits
  // for its next bank and nothing is in flight. The tiles open again once the
  // bank is full, at least a frame before its first snapshot.
  always_ff @(posedge clk) begin
    if (reset || (ctl_frame && ctl_snap_valid)) begin
      tile_quiet <= QUIET_W'(TILE_QUIET);
    end else if (tile_quiet != '0) begin
      tile_quiet <= tile_quiet - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || park_command_valid) begin
      park_quiet <= 6'(DRAIN_CYCLES);
    end else if (park_quiet != '0) begin
      park_quiet <= park_quiet - 6'd1;
    end
  end

  // The tiles run through the whole cell search, which costs a few cycles a
  // cell but keeps the solve mask's lookup out of the enables' path.
  assign tiles_needed = (state == QR && (tile_quiet != '0 || park_quiet != '0 || rows_busy || next_bank_full))
                      || state == DRAIN || state == SEEK || state == SOLVE || start;
  assign parks_needed = (state == QR && (park_quiet != '0 || rows_busy)) || (state != IDLE && state != QR)
                      || start;

  // tile controls
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_mode <= MODE_IDLE;
      tile_clock_enable <= '0;
      park_clock_enable <= 1'b0;
    end else begin
      if (state == QR || state == DRAIN) begin
        ctl_mode <= MODE_QR;
      end else if (state == SOLVE) begin
        ctl_mode <= MODE_JACOBI;
      end else begin
        ctl_mode <= MODE_IDLE;
      end
      tile_clock_enable <= {TILES{tiles_needed}};
      park_clock_enable <= parks_needed;
    end
  end

  assign ctl_command = solve_ctl_command;

  sse_sched_stream u_stream (
    .clk(clk),
    .reset(reset),
    .decide(decide),
    .load(load),
    .start(start),
    .running(running),
    .buf_bank_full(buf_bank_full),
    .buf_bank_info(buf_bank_info),
    .buf_rd_en(buf_rd_en),
    .buf_rd_bank(buf_rd_bank),
    .buf_rd_addr(buf_rd_addr),
    .buf_release(buf_release),
    .next_bank_full(next_bank_full),
    .dwell_info(dwell_info),
    .issue_valid(issue_valid),
    .issue_cell(issue_cell),
    .issue_slot(issue_slot),
    .issue_shift(issue_shift),
    .event_valid(event_valid),
    .event_park(event_park),
    .event_load(event_load),
    .event_zero(event_zero),
    .event_cell(event_cell),
    .event_slot(event_slot)
  );

  sse_sched_feed u_feed (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .load(load),
    .capture(capture),
    .issue_valid(issue_valid),
    .issue_cell(issue_cell),
    .issue_slot(issue_slot),
    .issue_shift(issue_shift),
    .buf_rd_data(buf_rd_data),
    .ctl_frame(ctl_frame),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_cell(ctl_snap_cell),
    .ctl_snap_slot(ctl_snap_slot),
    .snap_data(snap_data)
  );

  sse_sched_rows u_rows (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .frame_start(frame_start),
    .event_valid(event_valid),
    .event_park(event_park),
    .event_load(event_load),
    .event_zero(event_zero),
    .event_cell(event_cell),
    .event_slot(event_slot),
    .busy(rows_busy),
    .command_valid(rows_command_valid),
    .command(rows_command)
  );

  sse_sched_readout #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_readout (
    .clk(clk),
    .reset(reset),
    .start(readout_start),
    .range_cell(range_cell),
    .status(status),
    .done(readout_done),
    .command_valid(readout_command_valid),
    .command(readout_command),
    .park_result_valid(park_result_valid),
    .park_result(park_result),
    .vector_pending(vector_pending),
    .fifo_count(fifo_count),
    .push(readout_push),
    .push_data(readout_push_data),
    .push_last(readout_push_last)
  );

  sse_sched_solve #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_solve (
    .clk(clk),
    .reset(reset),
    .start(solve_start),
    .range_cell(range_cell),
    .status(status),
    .done(solve_done),
    .command_valid(solve_command_valid),
    .command(solve_command),
    .park_result_valid(park_result_valid),
    .park_result(park_result),
    .ctl_command(solve_ctl_command),
    .vstore_step_valid(vstore_step_valid),
    .vstore_step_first(vstore_step_first),
    .vstore_step_half(vstore_step_half),
    .vstore_step_odd(vstore_step_odd),
    .vstore_step_ready(vstore_step_ready),
    .vstore_drain_valid(vstore_drain_valid),
    .vstore_drain_half(vstore_drain_half),
    .vstore_drain_ready(vstore_drain_ready),
    .vector_pending(vector_pending),
    .vector_done(vector_done),
    .fifo_count(fifo_count),
    .push(solve_push),
    .push_data(solve_push_data),
    .push_last(solve_push_last)
  );

  // park commands, one source at a time
  assign park_command_valid = rows_command_valid | readout_command_valid | solve_command_valid;

  always_comb begin
    park_command = solve_command;
    if (rows_command_valid) begin
      park_command = rows_command;
    end else if (readout_command_valid) begin
      park_command = readout_command;
    end
  end

  // result words
  assign push = readout_push | solve_push;
  assign push_data = readout_push ? readout_push_data : solve_push_data;
  assign push_last = readout_push ? readout_push_last : solve_push_last;

  sse_sched_result #(
    .DEPTH(FIFO_DEPTH)
  ) u_result (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .push(push),
    .push_data(push_data),
    .push_last(push_last),
    .count(fifo_count),
    .res_word_valid(fifo_valid),
    .res_word_data(fifo_data),
    .res_word_last(fifo_last),
    .res_word_ready(fifo_ready)
  );

  // V words of a solved cell follow its singular values straight from the store
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_vector <= 1'b0;
    end else if (!forward_vector) begin
      forward_vector <= vector_pending & (fifo_count == 4'd0);
    end else if (vector_done) begin
      forward_vector <= 1'b0;
    end
  end

  assign vector_done = forward_vector & vstore_result_valid & vstore_result_last & res_word_ready;
  assign vstore_result_ready = forward_vector & res_word_ready;
  assign fifo_ready = ~forward_vector & res_word_ready;
  assign res_word_valid = forward_vector ? vstore_result_valid : fifo_valid;
  assign res_word_data = forward_vector ? vstore_result_data : fifo_data;
  assign res_word_last = forward_vector ? vstore_result_last : fifo_last;

endmodule
