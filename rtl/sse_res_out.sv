module sse_res_out (
  input  logic clk,
  input  logic core_reset,
  input  logic core_port_enable,
  output logic busy,
  input  logic res_word_valid,
  input  logic [63:0] res_word_data,
  input  logic res_word_last,
  output logic res_word_ready,
  output logic res_out_valid,
  output logic [63:0] res_out_data,
  output logic res_out_last,
  input  logic res_out_ready
);

  localparam int DEPTH = 3;
  localparam int CAPACITY = DEPTH + 1;

  logic              in_valid;
  logic [64:0]       in_word;
  logic [DEPTH-1:0][64:0] storage;
  logic [1:0]        write_index;
  logic [1:0]        next_write_index;
  logic [DEPTH-1:0]  write_select;
  logic [1:0]        read_index;
  logic [1:0]        stored;
  logic [2:0]        held;
  logic [1:0]        stored_kept;
  logic [1:0]        stored_left;
  logic [2:0]        held_kept;
  logic [2:0]        held_left;
  logic [1:0]        read_next;
  logic              out_valid;
  logic              word_taken;
  logic              pop;
  logic              out_free;
  logic              from_storage;
  logic              from_input;

  // Words from the centre line are registered here before anything else
  // looks at them. The storage writes every word, also one that the port
  // register takes at once, so that res_out_ready reaches only the port
  // register and the read side.
  assign word_taken = res_word_valid & res_word_ready;

  // The port mask is left out of pop to keep the synchronizer output light.
  // A word that leaves while the port is masked is lost to the core reset,
  // which follows in the next cycle and clears every word here anyway.
  assign pop = out_valid & res_out_ready;
  assign out_free = ~out_valid | pop;
  assign from_storage = out_free & (stored != 2'd0);
  assign from_input = out_free & (stored == 2'd0) & in_valid;
  assign res_out_valid = out_valid & core_port_enable;
  assign busy = out_valid | in_valid | (stored != 2'd0);

  // Input register. It and the write selects have no reset, because
  // res_word_ready is low through the core reset and clears them in its
  // second cycle. That keeps the reset out of the path from the centre line.
  always_ff @(posedge clk) begin
    in_valid <= word_taken;
  end

  always_ff @(posedge clk) begin
    in_word <= {res_word_last, res_word_data};
  end

  // storage, with the entry to write decoded a cycle ahead
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      write_select[index] <= word_taken & (next_write_index == 2'(index));
    end
  end

  assign next_write_index = (in_valid && write_index == 2'(DEPTH - 1)) ? '0 : write_index + {1'b0, in_valid};

  for (genvar index = 0; index < DEPTH; index++) begin : g_storage
    always_ff @(posedge clk) begin
      if (write_select[index]) begin
        storage[index] <= in_word;
      end
    end
  end

  // counts for both outcomes, then a late select by the port
  assign stored_kept = stored + {1'b0, in_valid};
  assign stored_left = stored_kept - 2'd1;
  assign held_kept = held + {2'b00, word_taken};
  assign held_left = held_kept - 3'd1;
  assign read_next = (read_index == 2'(DEPTH - 1)) ? '0 : read_index + 2'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      write_index <= next_write_index;
      if (from_storage || from_input) begin
        read_index <= read_next;
        stored <= stored_left;
      end else begin
        stored <= stored_kept;
      end
    end
  end

  // The ready flop counts every word taken and not yet sent. It ignores the
  // word leaving in the same cycle, so it never waits for res_out_ready.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= '0;
      res_word_ready <= 1'b0;
    end else begin
      held <= pop ? held_left : held_kept;
      res_word_ready <= held_kept < 3'(CAPACITY);
    end
  end

  // east port registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= from_storage | from_input;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (stored != 2'd0) begin
        {res_out_last, res_out_data} <= storage[read_index];
      end else begin
        {res_out_last, res_out_data} <= in_word;
      end
    end
  end

endmodule
