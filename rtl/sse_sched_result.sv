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
  logic                    staged_clock;
  logic                    staged_valid;
  logic [63:0]             staged_data;
  logic                    staged_last;

  // Pushed words are registered first, because the solve's value shift
  // comes straight from its registers. The word at the port sits in its own
  // register, which the east edge's long wires need.
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= push;
    end
  end

  sse_clock_gate u_staged_gate (
    .clk(clk),
    .enable(push | reset),
    .test_enable(test_enable),
    .gated_clock(staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_data <= push_data;
    staged_last <= push_last;
  end

  assign pop = res_word_valid & res_word_ready;
  assign refill = ~res_word_valid | pop;
  assign bypass = refill & staged_valid & (stored == 4'd0);
  assign store = staged_valid & ~bypass;
  assign count = stored + {3'b000, res_word_valid} + {3'b000, staged_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      res_word_valid <= 1'b0;
      res_word_last <= 1'b0;
    end else if (refill) begin
      res_word_valid <= (stored != 4'd0) | staged_valid;
      if (stored != 4'd0) begin
        res_word_last <= storage[read_index][64];
      end else if (staged_valid) begin
        res_word_last <= staged_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill && stored != 4'd0) begin
      res_word_data <= storage[read_index][63:0];
    end else if (bypass) begin
      res_word_data <= staged_data;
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
      storage[write_index] <= {staged_last, staged_data};
    end
  end

endmodule
