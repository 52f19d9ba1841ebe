module sse_sched_stream
  import sse_pkg::*;
  import sse_timing_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         decide,
  input  logic         load,
  input  logic         start,
  output logic         running,

  input  logic [1:0]   buf_bank_full,
  input  logic [71:0]  buf_bank_info,
  output logic         buf_rd_en,
  output logic         buf_rd_bank,
  output logic [7:0]   buf_rd_addr,
  output logic [1:0]   buf_release,

  output logic         next_bank_full,
  output logic [35:0]  dwell_info,

  output logic         issue_valid,
  output logic [4:0]   issue_cell,
  output logic [1:0]   issue_slot,
  output logic [2:0]   issue_shift,

  output logic         event_valid,
  output logic         event_park,
  output logic         event_load,
  output logic         event_zero,
  output logic [4:0]   event_cell,
  output logic [1:0]   event_slot
);

  localparam int LAST_CELL = RANGE_CELLS - 1;
  localparam int LAST_PULSE = PULSES_PER_BANK - 1;
  localparam int LAST_ADDRESS = SNAPSHOTS_PER_BANK - 1;

  // frames from the start of a dwell to the first snapshot of stream 0
  localparam int LEAD_FRAMES = 10;

  // stream 1 and 2 start this many of their own frames late, so that the
  // three streams change cells 7, 10 and 7 frames apart
  localparam logic [2:0] STAGGER_1 = 3'd2;
  localparam logic [2:0] STAGGER_2 = 3'd5;

  // bank stalls are whole periods of the stream pattern, which keeps the
  // pattern of factor moves the same after a stall
  localparam int STALL_FRAMES = 24;

  // bank tag fields
  localparam int INFO_FIRST = 35;
  localparam int INFO_LAST = 34;
  localparam int INFO_SHIFT = 31;

  logic [2:0][4:0] stream_cell;
  logic [2:0][2:0] pulse;
  logic [2:0][7:0] address;
  logic [2:0][2:0] wait_frames;
  logic [2:0]      bank;
  logic [2:0]      parity;
  logic [2:0]      done;
  logic            need_bank;
  logic [1:0]      turn;
  logic [5:0]      lead;
  logic [4:0]      stall;

  logic [1:0]      stream;
  logic [4:0]      current_cell;
  logic [2:0]      current_pulse;
  logic [7:0]      current_address;
  logic [2:0]      current_wait;
  logic            current_bank;
  logic            current_parity;
  logic            current_done;
  logic [35:0]     stream_info;
  logic [35:0]     entry_info;
  logic            slots_open;
  logic            stream_idle;
  logic            bank_missing;
  logic            issue;
  logic            last_pulse;
  logic            last_cell;
  logic [1:0]      slot;
  logic            preload;
  logic [1:0]      preload_index;
  logic            successor_in_bank;
  logic            move_valid;
  logic            move_park;
  logic            move_load;
  logic            move_zero;
  logic [4:0]      move_cell;
  logic [1:0]      move_slot;

  assign stream = turn;

  // state of the stream whose frame this is
  always_comb begin
    current_cell = stream_cell[0];
    current_pulse = pulse[0];
    current_address = address[0];
    current_wait = wait_frames[0];
    current_bank = bank[0];
    current_parity = parity[0];
    current_done = done[0];
    for (int index = 1; index < STREAMS; index++) begin
      if (stream == 2'(index)) begin
        current_cell = stream_cell[index];
        current_pulse = pulse[index];
        current_address = address[index];
        current_wait = wait_frames[index];
        current_bank = bank[index];
        current_parity = parity[index];
        current_done = done[index];
      end
    end
  end
  assign entry_info = bank[0] ? buf_bank_info[71:36] : buf_bank_info[35:0];
  assign next_bank_full = bank[0] ? buf_bank_full[1] : buf_bank_full[0];
  assign running = ~(&done);

  assign stream_info = current_bank ? buf_bank_info[71:36] : buf_bank_info[35:0];

  // frame slot decision
  assign slots_open = (lead >= LEAD_FRAMES[5:0]);
  assign stream_idle = (current_wait != 3'd0) | current_done;
  assign bank_missing = (stream == 2'd0) & need_bank & ~next_bank_full;
  assign issue = decide & running & slots_open & (stall == 5'd0) & ~bank_missing & ~stream_idle;
  assign last_pulse = (current_pulse == LAST_PULSE[2:0]);
  assign last_cell = (current_cell > 5'(LAST_CELL - 3));
  assign slot = current_cell[1:0] + {current_parity, 1'b0};

  // cells 0 to 3 of a dwell have no cell before them in their slot, so their
  // loads are posted 10 frames ahead of their first snapshot
  always_comb begin
    preload = 1'b0;
    preload_index = 2'd0;
    if (decide && running) begin
      case (lead)
        6'd0: begin
          preload = 1'b1;
          preload_index = 2'd0;
        end
        6'd7: begin
          preload = 1'b1;
          preload_index = 2'd1;
        end
        6'd17: begin
          preload = 1'b1;
          preload_index = 2'd2;
        end
        6'd24: begin
          preload = 1'b1;
          preload_index = 2'd3;
        end
        default: begin
          preload = 1'b0;
          preload_index = 2'd0;
        end
      endcase
    end
  end

  assign successor_in_bank = (current_cell < 5'(RANGE_CELLS - 4));

  // lead-in and stall counters
  always_ff @(posedge clk) begin
    if (reset || start) begin
      lead <= '0;
    end else if (decide && running && lead != 6'd63) begin
      lead <= lead + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      stall <= '0;
    end else if (decide && running && slots_open) begin
      if (stall != 5'd0) begin
        stall <= stall - 5'd1;
      end else if (bank_missing) begin
        stall <= 5'(STALL_FRAMES - 1);
      end
    end
  end

  // stream turns
  always_ff @(posedge clk) begin
    if (reset || start) begin
      turn <= 2'd0;
    end else if (decide && running && slots_open && stall == 5'd0 && !bank_missing) begin
      if (turn == 2'd2) begin
        turn <= 2'd0;
      end else begin
        turn <= turn + 2'd1;
      end
    end
  end

  // stream state
  for (genvar index = 0; index < STREAMS; index++) begin : g_stream
    logic selected;

    assign selected = decide & running & slots_open & (stall == 5'd0) & ~bank_missing
                    & (stream == 2'(index));

    always_ff @(posedge clk) begin
      if (reset) begin
        done[index] <= 1'b1;
        bank[index] <= 1'b0;
      end else if (start) begin
        done[index] <= 1'b0;
        bank[index] <= bank[0];
      end else if (selected && issue && last_pulse && last_cell) begin
        done[index] <= stream_info[INFO_LAST];
        bank[index] <= ~bank[index];
      end
    end

    always_ff @(posedge clk) begin
      if (reset || start) begin
        stream_cell[index] <= 5'(index);
        pulse[index] <= '0;
        address[index] <= 8'(index);
        parity[index] <= 1'b0;
      end else if (selected && issue) begin
        if (!last_pulse) begin
          pulse[index] <= pulse[index] + 3'd1;
          address[index] <= address[index] + 8'(RANGE_CELLS);
        end else if (!last_cell) begin
          pulse[index] <= '0;
          stream_cell[index] <= stream_cell[index] + 5'd3;
          address[index] <= 8'(stream_cell[index]) + 8'd3;
        end else begin
          pulse[index] <= '0;
          stream_cell[index] <= 5'(index);
          address[index] <= 8'(index);
          parity[index] <= ~parity[index];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        wait_frames[index] <= '0;
      end else if (start) begin
        if (index == 1) begin
          wait_frames[index] <= STAGGER_1;
        end else if (index == 2) begin
          wait_frames[index] <= STAGGER_2;
        end else begin
          wait_frames[index] <= '0;
        end
      end else if (selected && wait_frames[index] != 3'd0) begin
        wait_frames[index] <= wait_frames[index] - 3'd1;
      end
    end
  end

  // stream 0 opens each bank
  always_ff @(posedge clk) begin
    if (reset || start) begin
      need_bank <= 1'b1;
    end else if (issue && stream == 2'd0) begin
      if (need_bank) begin
        need_bank <= 1'b0;
      end else if (last_pulse && last_cell && !stream_info[INFO_LAST]) begin
        need_bank <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && stream == 2'd0 && need_bank) begin
      dwell_info <= entry_info;
    end
  end

  // buffer read, one a frame
  always_ff @(posedge clk) begin
    if (reset) begin
      buf_rd_en <= 1'b0;
      buf_release <= '0;
    end else begin
      buf_rd_en <= issue;
      buf_release <= '0;
      if (issue && current_address == LAST_ADDRESS[7:0]) begin
        buf_release[current_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      buf_rd_bank <= current_bank;
      buf_rd_addr <= current_address;
    end
  end

  // snapshot and factor move for the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      move_valid <= 1'b0;
    end else if (decide) begin
      issue_valid <= issue;
      move_valid <= (issue & last_pulse) | preload;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && issue) begin
      issue_cell <= current_cell;
      issue_slot <= slot;
      issue_shift <= stream_info[INFO_SHIFT +: 3];
    end
  end

  // a cell's last snapshot hands its slot to the cell four places later in
  // the dwell, which is the same slot
  always_ff @(posedge clk) begin
    if (decide) begin
      if (preload) begin
        move_park <= 1'b0;
        move_load <= 1'b1;
        move_zero <= entry_info[INFO_FIRST];
        move_cell <= 5'(RANGE_CELLS - 4) + 5'(preload_index);
        move_slot <= preload_index;
      end else begin
        move_park <= 1'b1;
        move_load <= successor_in_bank | ~stream_info[INFO_LAST];
        move_zero <= successor_in_bank & stream_info[INFO_FIRST];
        move_cell <= current_cell;
        move_slot <= slot;
      end
    end
  end

  // The move is handed on when the frame's data reaches the feed, because the
  // next decision can come before the frame reaches the tiles.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else if (load) begin
      event_valid <= move_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      event_park <= move_park;
      event_load <= move_load;
      event_zero <= move_zero;
      event_cell <= move_cell;
      event_slot <= move_slot;
    end
  end

endmodule
