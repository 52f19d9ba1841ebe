module sse_sched_rows
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int PARK_LEAD = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        frame_start,

  input  logic        event_valid,
  input  logic        event_park,
  input  logic        event_load,
  input  logic        event_zero,
  input  logic [4:0]  event_cell,
  input  logic [1:0]  event_slot,

  output logic        busy,
  output logic        command_valid,
  output logic [31:0] command
);

  localparam int ROWS = CHANNELS;
  localparam int FIELD_W = 10;
  localparam int STAMP_W = 5;
  localparam int LOAD_CYCLE = 5;
  localparam int MERGE_CYCLE = 10;
  localparam int PARK_CYCLE = 13;

  // every tile moves the entries of row k at one cycle after the old cell's
  // last snapshot, the first that follows the last engine write of any entry
  // of the row in any tile; the park controller acts PARK_LEAD cycles after
  // its command
  function automatic int action_offset();
    int offset;
    int row;
    offset = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int entry = 0; entry < CELLS_PER_TILE; entry++) begin
        row = position_row(tile, entry_position(tile, entry));
        offset = max_int(offset, entry_write_cycle(tile, entry, TILE_ENGINES) - 1
                                 - row * ROW_PERIOD * FRAME);
      end
    end
    return offset;
  endfunction

  // a row is looked at two cycles before its command is due
  localparam int SEND_OFFSET = action_offset() - PARK_LEAD;
  localparam int TICK_OFFSET = SEND_OFFSET - 2;
  localparam int TICK_PHASE = TICK_OFFSET % FRAME;
  localparam int FIRST_TICKS = TICK_OFFSET / FRAME;

  // cells change in a row at least 7 frames apart, and the highest row is
  // sent first, so one entry a row is enough while no row waits longer
  localparam int DEPTH = (ROW_PERIOD > 7 || FIRST_TICKS > 7) ? 2 : 1;

  logic [FRAME-1:0]              frame_delay;
  logic                          field_clock;
  logic                          tick;

  logic [STAMP_W-1:0]            tick_count;
  logic [ROWS-1:0]               due;
  logic [ROWS-1:0]               pending;
  logic [ROWS-1:0]               head_valid;
  logic [ROWS-1:0][FIELD_W-1:0]  head_field;
  logic [ROWS-1:0]               pop;
  logic [ROWS-1:0]               push;
  logic [ROWS-1:0][FIELD_W-1:0]  push_field;
  logic [ROWS-1:0]               select;
  logic [3:0]                    select_row;
  logic [ROWS-1:0]               occupied;
  logic [PARK_CYCLE-1:0]         booked;
  logic                          select_merge;
  logic                          port_free;

  logic [FIELD_W-1:0]            send_field;
  logic                          send_park;
  logic                          send_load;
  logic                          send_zero;
  logic [4:0]                    send_cell;
  logic [4:0]                    send_successor;
  logic [1:0]                    send_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_delay <= '0;
    end else begin
      frame_delay <= {frame_delay[FRAME-2:0], frame_start};
    end
  end

  if (TICK_PHASE == 0) begin : g_tick_now
    assign tick = frame_start;
  end else begin : g_tick_later
    assign tick = frame_delay[TICK_PHASE-1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
    end else if (tick) begin
      tick_count <= tick_count + 1'b1;
    end
  end

  // the highest pending row goes first, so that the second half of a pair
  // word leaves the park controller's hold before the next cell's first half
  // comes in
  always_comb begin
    select = '0;
    select_row = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (pending[row]) begin
        select = '0;
        select[row] = 1'b1;
        select_row = 4'(row);
      end
    end
  end

  // A park controller takes its macro 5 cycles after a row command to load,
  // 10 cycles after it to read a shared word (rows 8 to 15) and 13 cycles
  // after it to park. A row is held back while one of these cycles is taken.
  // The check assumes a load and a shared word, which keeps the row fields
  // out of the path.
  assign select_merge = send_park & select_row[3];
  assign port_free = ~booked[LOAD_CYCLE] & ~((|pending[ROWS-1:ROWS/2]) & booked[MERGE_CYCLE]);

  always_ff @(posedge clk) begin
    if (reset) begin
      booked <= '0;
    end else begin
      booked <= booked >> 1;
      if (|pop) begin
        booked[LOAD_CYCLE-1] <= booked[LOAD_CYCLE] | send_load;
        booked[MERGE_CYCLE-1] <= booked[MERGE_CYCLE] | select_merge;
        booked[PARK_CYCLE-1] <= send_park;
      end
    end
  end

  assign pop = port_free ? select : '0;

  // the row entries change only when one moves
  sse_clock_gate u_field_gate (
    .clk(clk),
    .enable((|push) | (|pending) | reset),
    .test_enable(test_enable),
    .gated_clock(field_clock)
  );

  assign push[0] = frame_start & event_valid;
  assign push_field[0] = {event_park, event_load, event_zero, event_cell, event_slot};

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [DEPTH-1:0][FIELD_W-1:0] field;
    logic [DEPTH-1:0][STAMP_W-1:0] stamp;
    logic [1:0]                    count;
    logic [STAMP_W-1:0]            age;
    logic [STAMP_W-1:0]            push_stamp;

    assign head_valid[row] = (count != 2'd0);
    assign head_field[row] = field[0];
    assign age = tick_count - stamp[0];
    assign occupied[row] = head_valid[row];

    // row 0 counts from the snapshot's frame, later rows from the send before
    if (row == 0) begin : g_first
      assign due[row] = tick & head_valid[row] & ~pending[row] & (age == STAMP_W'(FIRST_TICKS));
      assign push_stamp = tick_count;
    end else begin : g_next
      assign due[row] = tick & head_valid[row] & ~pending[row] & (age == STAMP_W'(ROW_PERIOD));
      assign push_stamp = tick_count - 1'b1;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[row] <= 1'b0;
      end else if (due[row]) begin
        pending[row] <= 1'b1;
      end else if (pop[row]) begin
        pending[row] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + {1'b0, push[row]} - {1'b0, pop[row]};
      end
    end

    if (DEPTH == 1) begin : g_single
      always_ff @(posedge field_clock) begin
        if (push[row]) begin
          field[0] <= push_field[row];
          stamp[0] <= push_stamp;
        end
      end
    end else begin : g_double
      always_ff @(posedge field_clock) begin
        if (pop[row]) begin
          field[0] <= field[1];
          stamp[0] <= stamp[1];
        end
        if (push[row]) begin
          if (count == 2'd0 || (count == 2'd1 && pop[row])) begin
            field[0] <= push_field[row];
            stamp[0] <= push_stamp;
          end else begin
            field[1] <= push_field[row];
            stamp[1] <= push_stamp;
          end
        end
      end
    end

    // the last row only drops its entry
    if (row < ROWS - 1) begin : g_pass
      assign push[row+1] = pop[row];
      assign push_field[row+1] = head_field[row];
    end
  end

  // command to the park controllers
  always_comb begin
    send_field = '0;
    for (int row = 0; row < ROWS; row++) begin
      send_field = send_field | (select[row] ? head_field[row] : '0);
    end
  end

  assign {send_park, send_load, send_zero, send_cell, send_slot} = send_field;
  assign send_successor = (send_cell >= 5'(RANGE_CELLS - 4)) ? send_cell - 5'(RANGE_CELLS - 4)
                                                            : send_cell + 5'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= |pop;
    end
  end

  always_ff @(posedge clk) begin
    if (|pop) begin
      command <= {3'd1, 10'd0, select_row, send_park, send_cell, send_load, send_zero,
                  send_successor, send_slot};
    end
  end

  assign busy = (|occupied) | command_valid;

endmodule
