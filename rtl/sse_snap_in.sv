module sse_snap_in (
  input  logic clk,
  input  logic core_reset,
  input  logic core_port_enable,
  input  logic test_enable,
  input  logic snap_in_valid,
  input  logic [127:0] snap_in_data,
  input  logic snap_in_last,
  output logic snap_in_ready,
  output logic port_open,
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
  logic slot_step;
  logic slot_jump;
  logic next_bank;
  logic [7:0] next_slot;
  logic after_bank;
  logic [7:0] after_slot;
  logic look_bank [3];
  logic [7:0] look_slot [3];
  logic [1:0] bank_cleared;
  logic [15:0] group_flags [3];
  logic [3:0] group_index [3];
  logic group_bank [3];
  logic group_hit [3];
  logic [2:0] slot_free;
  logic slot_moved;
  logic slot_stepped;
  logic slot_jumped;
  logic jump_recent;
  logic current_free;
  logic next_free;
  logic slots_ok;
  logic dwell_ok;

  // port registers
  assign snap_in_ready = port_ready & core_port_enable;
  assign port_open = port_ready;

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
  // The quarters load on gated clocks, because their flops are spread from
  // the west edge to bank B and a decoded data enable would have to reach them.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic quarter_clock;
    logic [127:0] quarter_data;

    sse_clock_gate u_quarter_gate (
      .clk(clk),
      .enable(beat_valid & ~discarding & (beat_index == 2'(quarter))),
      .test_enable(test_enable),
      .gated_clock(quarter_clock)
    );

    always_ff @(posedge quarter_clock) begin
      quarter_data <= beat_data;
    end
  end

  assign write_lo_data = {g_quarter[1].quarter_data, g_quarter[0].quarter_data};
  assign write_hi_data = {g_quarter[3].quarter_data, g_quarter[2].quarter_data};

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

    // Slots read since the bank became full may be written again before the
    // bank is released, so the input need not wait for the whole bank. The
    // flags count only while the bank is full, so no reset clears them.
    always_ff @(posedge clk) begin
      if (full_set[bank]) begin
        read_done[bank] <= '0;
      end else if (buf_rd_en && buf_rd_bank == bank && buf_bank_full[bank]) begin
        read_done[bank] <= read_done[bank] | (240'(1) << buf_rd_addr);
      end
    end

    assign buf_bank_info[36 * bank +: 36] = info[bank];
  end

  // The next two slots are kept in registers beside the slot, so that no
  // increment sits in front of the lookups.
  assign slot_step = beat_valid & ~discarding & (beat_index == 2'd3) & ~early_last & ~missing_last;
  assign slot_jump = early_last | missing_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_bank <= 1'b0;
      next_slot <= 8'd1;
      after_bank <= 1'b0;
      after_slot <= 8'd2;
    end else if (slot_jump) begin
      next_bank <= write_bank;
      next_slot <= line_base + 8'd1;
      after_bank <= write_bank;
      after_slot <= line_base + 8'd2;
    end else if (slot_step) begin
      next_bank <= after_bank;
      next_slot <= after_slot;
      after_bank <= (after_slot == LAST_SLOT) ? ~after_bank : after_bank;
      after_slot <= (after_slot == LAST_SLOT) ? 8'd0 : after_slot + 8'd1;
    end
  end

  assign look_bank[0] = write_bank;
  assign look_slot[0] = slot;
  assign look_bank[1] = next_bank;
  assign look_slot[1] = next_slot;
  assign look_bank[2] = after_bank;
  assign look_slot[2] = after_slot;

  // Slot lookups take two registered stages, for the slot and the two after
  // it. The first picks 16 read flags and notes a read of the slot in the same
  // cycle, so a read reaches port_ready no later than with a single stage.
  // A lookup can only be too pessimistic: a slot becomes free by a read or a
  // release, and it is taken again only by this writer.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_cleared <= '0;
    end else begin
      bank_cleared <= full_set;
    end
  end

  for (genvar look = 0; look < 3; look++) begin : g_lookup
    logic [255:0] flags;
    logic group_free;

    assign flags = {16'd0, read_done[look_bank[look]]};

    always_ff @(posedge clk) begin
      group_flags[look] <= flags[16 * look_slot[look][7:4] +: 16];
      group_index[look] <= look_slot[look][3:0];
      group_bank[look] <= look_bank[look];
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        group_hit[look] <= 1'b0;
      end else begin
        group_hit[look] <= buf_rd_en & (buf_rd_bank == look_bank[look]) & buf_bank_full[look_bank[look]]
                         & (buf_rd_addr == look_slot[look]);
      end
    end

    // flags read before the bank became full again belong to its last fill
    assign group_free = ~bank_cleared[group_bank[look]]
                      & (group_flags[look][group_index[look]] | group_hit[look]);

    assign slot_free[look] = ~complete[group_bank[look]] & (~buf_bank_full[group_bank[look]] | group_free);
  end

  // The second stage also takes in how the slot moved at the two edges since
  // the lookups started, which can be at most one step or a jump.
  assign slot_moved = slot_step | slot_stepped;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_stepped <= 1'b0;
      slot_jumped <= 1'b0;
      jump_recent <= 1'b0;
      current_free <= 1'b0;
      next_free <= 1'b0;
    end else begin
      slot_stepped <= slot_step;
      slot_jumped <= slot_jump;
      jump_recent <= slot_jump | slot_jumped;
      current_free <= slot_moved ? slot_free[1] : slot_free[0];
      next_free <= slot_moved ? slot_free[2] : slot_free[1];
    end
  end

  // ready looks ahead by the beats that may still arrive before it takes
  // effect: the one in the port register and the one at the port now
  assign ahead = {1'b0, beat_valid} + {1'b0, port_ready};
  assign crosses_slot = ({1'b0, beat_index} + {1'b0, ahead}) > 3'd3;
  assign crosses_bank = crosses_slot & (slot == LAST_SLOT);
  // Right after a bad line the slot is the first of its line, which took a beat
  // of that line and is therefore free, and no beat can reach the next slot
  // before the lookups have caught up.
  assign slots_ok = discarding | jump_recent | (current_free & (~crosses_slot | next_free));
  assign dwell_ok = enable | (in_dwell & ~(current_last & crosses_bank));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= config_valid & slots_ok & dwell_ok;
    end
  end

endmodule
