module sse_sched_result #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic [3:0]  count,

  output logic        res_word_valid,
  output logic [63:0] res_word_data,
  output logic        res_word_last,
  input  logic        res_word_ready
);

  localparam int STORED = DEPTH - 1;
  localparam int INDEX_W = $clog2(STORED);

  logic [STORED-1:0][64:0] storage;
  logic [INDEX_W-1:0]      read_index;
  logic [INDEX_W-1:0]      write_index;
  logic [3:0]              stored;
  logic                    pop;
  logic                    refill;
  logic                    bypass;
  logic                    store;
  logic                    storage_clock;

  // the word at the port sits in its own register, which the east edge's
  // long wires need
  assign pop = res_word_valid & res_word_ready;
  assign refill = ~res_word_valid | pop;
  assign bypass = refill & push & (stored == 4'd0);
  assign store = push & ~bypass;
  assign count = stored + {3'b000, res_word_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      res_word_valid <= 1'b0;
      res_word_last <= 1'b0;
    end else if (refill) begin
      res_word_valid <= (stored != 4'd0) | push;
      if (stored != 4'd0) begin
        res_word_last <= storage[read_index][64];
      end else if (push) begin
        res_word_last <= push_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill && stored != 4'd0) begin
      res_word_data <= storage[read_index][63:0];
    end else if (bypass) begin
      res_word_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      stored <= stored + {3'b000, store} - {3'b000, refill & (stored != 4'd0)};
      if (store) begin
        write_index <= (write_index == INDEX_W'(STORED - 1)) ? '0 : write_index + 1'b1;
      end
      if (refill && stored != 4'd0) begin
        read_index <= (read_index == INDEX_W'(STORED - 1)) ? '0 : read_index + 1'b1;
      end
    end
  end

  sse_clock_gate u_storage_gate (
    .clk(clk),
    .enable(store | reset),
    .test_enable(test_enable),
    .gated_clock(storage_clock)
  );

  always_ff @(posedge storage_clock) begin
    if (store) begin
      storage[write_index] <= {push_last, push_data};
    end
  end

endmodule
