module sse_vstore_drain (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        drain_valid,
  input  logic        drain_half,
  output logic        drain_ready,
  input  logic        step_valid,
  input  logic        step_written,

  output logic        read_want,
  input  logic        read_grant,
  output logic        read_macro,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1,

  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        result_last,
  input  logic        result_ready,
  output logic        active
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    READ,
    FLUSH
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       half;
  logic [2:0] issued;
  logic [2:0] written;
  logic [2:0] target;
  logic [6:0] index;
  logic [3:1] flight;
  logic [3:1] flight_macro;
  logic [3:1] flight_last;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [2:0] taken;
  logic [1:0] head;
  logic [1:0] tail;
  logic       push;
  logic       pop;
  logic       credit;
  logic       fifo_clock;
  logic [63:0] fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_last;

  // steps commanded and steps whose last word is written
  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      written <= '0;
    end else begin
      issued <= issued + 3'(step_valid);
      written <= written + 3'(step_written);
    end
  end

  // V is read once every step commanded before the drain has written it
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (drain_valid) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (written == target) begin
          state_next = READ;
        end
      end
      READ: begin
        if (read_grant && index == 7'd127) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (count == '0 && flight == '0) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      drain_ready <= 1'b0;
      index <= '0;
    end else begin
      state <= state_next;
      drain_ready <= state_next == IDLE;
      if (read_grant) begin
        index <= index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && drain_valid) begin
      half <= drain_half;
      target <= issued;
    end
  end

  // A read is made only when the buffer has room for it and for every word in
  // flight, so taken counts the places from the grant to the pop.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= '0;
    end else begin
      taken <= taken + 3'(read_grant) - 3'(pop);
    end
  end

  assign credit = taken < 3'(DEPTH);
  assign read_want = state == READ && credit;
  assign read_macro = index[6];
  assign read_address = {half, index[5:0]};
  assign active = state != IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight <= '0;
    end else begin
      flight <= {flight[2:1], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    flight_macro <= {flight_macro[2:1], index[6]};
    flight_last <= {flight_last[2:1], index == 7'd127};
  end

  // word buffer
  assign push = flight[3];
  assign pop = result_valid && result_ready;
  assign count_next = count + 3'(push) - 3'(pop);

  sse_clock_gate u_gate (
    .clk(clk),
    .enable(push | reset),
    .test_enable(test_enable),
    .gated_clock(fifo_clock)
  );

  always_ff @(posedge fifo_clock) begin
    if (push) begin
      fifo_data[tail] <= flight_macro[3] ? read_data1 : read_data0;
      fifo_last[tail] <= flight_last[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      head <= '0;
      tail <= '0;
      result_valid <= 1'b0;
    end else begin
      count <= count_next;
      head <= head + 2'(pop);
      tail <= tail + 2'(push);
      result_valid <= count_next != '0;
    end
  end

  assign result_data = fifo_data[head];
  assign result_last = fifo_last[head];

endmodule
