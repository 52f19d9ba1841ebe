module sse_snap_in (
  input  logic clk,
  input  logic core_reset,
  input  logic core_port_enable,
  input  logic snap_in_valid,
  input  logic [127:0] snap_in_data,
  input  logic snap_in_last,
  output logic snap_in_ready,
  input  logic config_valid,
  input  logic [29:0] solve_mask,
  input  logic [7:0] banks_per_dwell,
  input  logic [2:0] input_shift,
  input  logic readout,
  input  logic enable,
  output logic framing_event,
  output logic line_event,
  output logic dwell_event,
  output logic dwell_open,
  output logic busy,
  output logic write_lo_valid,
  output logic write_lo_bank,
  output logic [7:0] write_lo_slot,
  output logic [255:0] write_lo_data,
  output logic write_hi_valid,
  output logic write_hi_bank,
  output logic [7:0] write_hi_slot,
  output logic [255:0] write_hi_data,
  input  logic buf_rd_en,
  input  logic buf_rd_bank,
  input  logic [7:0] buf_rd_addr,
  input  logic [1:0] buf_release,
  output logic [1:0] buf_bank_full,
  output logic [71:0] buf_bank_info
);

  localparam logic [4:0] LAST_CELL = 5'd29;
  localparam logic [2:0] LAST_LINE = 3'd7;
  localparam logic [7:0] LAST_SLOT = 8'd239;

  logic port_ready;
  logic beat_valid;
  logic [127:0] beat_data;
  logic beat_last;

  logic write_bank;
  logic [2:0] line_index;
  logic [7:0] line_base;
  logic [4:0] cell_index;
  logic [7:0] slot;
  logic [1:0] beat_index;
  logic discarding;
  logic bank_started;
  logic end_of_line;
  logic line_commit;
  logic early_last;
  logic missing_last;

  logic in_dwell;
  logic current_last;
  logic [7:0] banks_left;
  logic [29:0] dwell_mask;
  logic [2:0] dwell_shift;
  logic dwell_readout;
  logic [35:0] info_next [2];
  logic [35:0] info [2];

  logic lo_pending;
  logic hi_pending;
  logic [1:0] complete;
  logic [1:0] full_set;
  logic [1:0] bank_writing;
  logic [239:0] read_done [2];

  logic [1:0] ahead;
  logic crosses_slot;
  logic crosses_bank;
  logic step_bank [3];
  logic [7:0] step_slot [3];
  logic [2:0] slot_free;
  logic slot_stepped;
  logic slot_jumped;
  logic current_free;
  logic next_free;
  logic slots_ok;
  logic dwell_ok;

  // port registers
  assign snap_in_ready = port_ready & core_port_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= snap_in_valid & snap_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_in_valid && snap_in_ready) begin
      beat_data <= snap_in_data;
      beat_last <= snap_in_last;
    end
  end

  // line framing
  assign end_of_line = (cell_index == LAST_CELL) && (beat_index == 2'd3);
  assign line_commit = beat_valid & ~discarding & beat_last & end_of_line;
  assign early_last = beat_valid & ~discarding & beat_last & ~end_of_line;
  assign missing_last = beat_valid & ~discarding & ~beat_last & end_of_line;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      framing_event <= 1'b0;
      line_event <= 1'b0;
    end else begin
      framing_event <= early_last | missing_last;
      line_event <= line_commit;
    end
  end

  // write position
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_bank <= 1'b0;
      line_index <= '0;
      line_base <= '0;
      cell_index <= '0;
      slot <= '0;
      beat_index <= '0;
      discarding <= 1'b0;
    end else if (beat_valid) begin
      if (discarding) begin
        if (beat_last) begin
          discarding <= 1'b0;
        end
      end else if (line_commit) begin
        cell_index <= '0;
        beat_index <= '0;
        if (line_index == LAST_LINE) begin
          write_bank <= ~write_bank;
          line_index <= '0;
          line_base <= '0;
          slot <= '0;
        end else begin
          line_index <= line_index + 1'b1;
          line_base <= line_base + 8'd30;
          slot <= line_base + 8'd30;
        end
      end else if (early_last || missing_last) begin
        // the bad line is written again from its first cell
        cell_index <= '0;
        beat_index <= '0;
        slot <= line_base;
        discarding <= missing_last;
      end else begin
        beat_index <= beat_index + 1'b1;
        if (beat_index == 2'd3) begin
          cell_index <= cell_index + 1'b1;
          slot <= slot + 1'b1;
        end
      end
    end
  end

  // beat assembly, two beats to a macro word
  always_ff @(posedge clk) begin
    if (beat_valid && !discarding) begin
      case (beat_index)
        2'd0: write_lo_data[127:0] <= beat_data;
        2'd1: write_lo_data[255:128] <= beat_data;
        2'd2: write_hi_data[127:0] <= beat_data;
        default: write_hi_data[255:128] <= beat_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !discarding && beat_index == 2'd1) begin
      write_lo_bank <= write_bank;
      write_lo_slot <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !discarding && beat_index == 2'd3) begin
      write_hi_bank <= write_bank;
      write_hi_slot <= slot;
    end
  end

  // a read of the same bank takes the macros for one cycle and the write
  // waits. Reads are never in consecutive cycles, so a write waits at most one
  // cycle and its half word is not yet overwritten.
  assign write_lo_valid = lo_pending & ~(buf_rd_en & (buf_rd_bank == write_lo_bank));
  assign write_hi_valid = hi_pending & ~(buf_rd_en & (buf_rd_bank == write_hi_bank));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lo_pending <= 1'b0;
      hi_pending <= 1'b0;
    end else begin
      if (beat_valid && !discarding && beat_index == 2'd1) begin
        lo_pending <= 1'b1;
      end else if (write_lo_valid) begin
        lo_pending <= 1'b0;
      end
      if (beat_valid && !discarding && beat_index == 2'd3) begin
        hi_pending <= 1'b1;
      end else if (write_hi_valid) begin
        hi_pending <= 1'b0;
      end
    end
  end

  // dwell and bank tags, latched at the first beat of a bank
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_started <= 1'b0;
      in_dwell <= 1'b0;
      current_last <= 1'b0;
      banks_left <= '0;
      dwell_event <= 1'b0;
    end else begin
      dwell_event <= beat_valid & ~bank_started & ~in_dwell;
      if (beat_valid && !bank_started) begin
        bank_started <= 1'b1;
        if (!in_dwell) begin
          in_dwell <= 1'b1;
          banks_left <= banks_per_dwell - 1'b1;
          current_last <= (banks_per_dwell == 8'd1);
        end else begin
          banks_left <= banks_left - 1'b1;
          current_last <= (banks_left == 8'd1);
        end
      end else if (line_commit && line_index == LAST_LINE) begin
        bank_started <= 1'b0;
        if (current_last) begin
          in_dwell <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !bank_started && !in_dwell) begin
      dwell_mask <= solve_mask;
      dwell_shift <= input_shift;
      dwell_readout <= readout;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !bank_started) begin
      if (!in_dwell) begin
        info_next[write_bank] <= {1'b1, banks_per_dwell == 8'd1, input_shift, readout, solve_mask};
      end else begin
        info_next[write_bank] <= {1'b0, banks_left == 8'd1, dwell_shift, dwell_readout, dwell_mask};
      end
    end
  end

  assign dwell_open = in_dwell;

  // keeps the group clock running while this unit still has work or pulses
  assign busy = beat_valid | lo_pending | hi_pending | (|complete)
              | framing_event | line_event | dwell_event;

  // bank hand-over to the scheduler
  assign bank_writing[0] = (lo_pending & ~write_lo_bank) | (hi_pending & ~write_hi_bank);
  assign bank_writing[1] = (lo_pending & write_lo_bank) | (hi_pending & write_hi_bank);
  assign full_set = complete & ~buf_bank_full & ~bank_writing;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (core_reset) begin
        complete[bank] <= 1'b0;
        buf_bank_full[bank] <= 1'b0;
      end else begin
        if (line_commit && line_index == LAST_LINE && write_bank == bank) begin
          complete[bank] <= 1'b1;
        end else if (full_set[bank]) begin
          complete[bank] <= 1'b0;
        end
        buf_bank_full[bank] <= full_set[bank] | (buf_bank_full[bank] & ~buf_release[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (full_set[bank]) begin
        info[bank] <= info_next[bank];
      end
    end

    // slots read since the bank became full may be written again before the
    // bank is released, so the input need not wait for the whole bank.
    always_ff @(posedge clk) begin
      if (core_reset || full_set[bank]) begin
        read_done[bank] <= '0;
      end else if (buf_rd_en && buf_rd_bank == bank && buf_bank_full[bank]) begin
        read_done[bank] <= read_done[bank] | (240'(1) << buf_rd_addr);
      end
    end

    assign buf_bank_info[36 * bank +: 36] = info[bank];
  end

  // Slot lookups are registered, one cycle ahead, for the slot and the two
  // after it, because the 240-way select does not fit in front of port_ready.
  // A lookup can only be too pessimistic a cycle late: a slot becomes free by
  // a read or a release, and it is taken again only by this writer.
  assign step_bank[0] = write_bank;
  assign step_slot[0] = slot;

  for (genvar step = 1; step < 3; step++) begin : g_step
    assign step_bank[step] = (step_slot[step - 1] == LAST_SLOT) ? ~step_bank[step - 1] : step_bank[step - 1];
    assign step_slot[step] = (step_slot[step - 1] == LAST_SLOT) ? 8'd0 : step_slot[step - 1] + 1'b1;
  end

  for (genvar step = 0; step < 3; step++) begin : g_lookup
    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_free[step] <= 1'b0;
      end else begin
        slot_free[step] <= ~complete[step_bank[step]]
                         & (~buf_bank_full[step_bank[step]]
                            | (|(read_done[step_bank[step]] & (240'(1) << step_slot[step]))));
      end
    end
  end

  // how the slot moved at the edge that loaded the lookups
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_stepped <= 1'b0;
      slot_jumped <= 1'b0;
    end else begin
      slot_stepped <= beat_valid & ~discarding & (beat_index == 2'd3) & ~early_last & ~missing_last;
      slot_jumped <= early_last | missing_last;
    end
  end

  assign current_free = slot_stepped ? slot_free[1] : slot_free[0];
  assign next_free = slot_stepped ? slot_free[2] : slot_free[1];

  // ready looks ahead by the beats that may still arrive before it takes
  // effect: the one in the port register and the one at the port now
  assign ahead = {1'b0, beat_valid} + {1'b0, port_ready};
  assign crosses_slot = ({1'b0, beat_index} + {1'b0, ahead}) > 3'd3;
  assign crosses_bank = crosses_slot & (slot == LAST_SLOT);
  assign slots_ok = discarding | (~slot_jumped & current_free & (~crosses_slot | next_free));
  assign dwell_ok = enable | (in_dwell & ~(current_last & crosses_bank));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= config_valid & slots_ok & dwell_ok;
    end
  end

endmodule
