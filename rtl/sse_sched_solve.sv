module sse_sched_solve
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   start,
  input  logic [4:0]             range_cell,
  input  logic [31:0]            status,
  output logic                   done,

  output logic                   command_valid,
  output logic [31:0]            command,
  input  logic [TILES-1:0]       park_result_valid,
  input  logic [TILES-1:0][63:0] park_result,

  output logic [15:0]            ctl_command,

  output logic                   vstore_step_valid,
  output logic                   vstore_step_first,
  output logic                   vstore_step_half,
  output logic                   vstore_step_odd,
  input  logic                   vstore_step_ready,
  output logic                   vstore_drain_valid,
  output logic                   vstore_drain_half,
  input  logic                   vstore_drain_ready,
  output logic                   vector_pending,
  input  logic                   vector_done,

  input  logic [3:0]             fifo_count,
  output logic                   push,
  output logic [63:0]            push_data,
  output logic                   push_last
);

  localparam logic [2:0] OP_NORM = 3'd3;
  localparam logic [2:0] OP_SOLVE = 3'd4;
  localparam logic [2:0] OP_MAGNITUDE = 3'd5;
  localparam logic [1:0] SLOT = 2'd0;
  localparam int STEPS = 16 * 8;
  localparam int STEP_CYCLES = jacobi_step_cycles(TILE_ENGINES);
  localparam int LOAD_CYCLES = 32;
  localparam int FINAL_CYCLES = 16;
  localparam int VALUE_WORDS = CHANNELS / 2;
  localparam int EXPONENT_MIN = -13;

  typedef enum logic [3:0] {
    IDLE,
    NORM,
    SUM,
    EXPONENT,
    LOAD,
    STEP,
    FINAL,
    MAGNITUDE,
    HEADER,
    VALUES,
    DRAIN
  } state_t;

  state_t             state;
  state_t             previous;
  logic [7:0]         wait_count;
  logic [6:0]         step_count;
  logic               half;
  logic [3:0]         word;
  logic [3:0]         sum_index;
  logic [35:0]        partial;
  logic [38:0]        total;
  logic [39:0]        threshold;
  logic signed [4:0]  exponent;
  logic signed [4:0]  value_shift;
  logic [1:0][19:0]   magnitude;
  logic [1:0][19:0]   magnitude_held;
  logic               fresh;
  logic [1:0][31:0]   value;
  logic               step_now;
  logic               value_push;

  assign done = (state == DRAIN) & vstore_drain_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORM;
          end
        end
        NORM: begin
          if (park_result_valid[0]) begin
            state <= SUM;
          end
        end
        SUM: begin
          if (sum_index == 4'(TILES)) begin
            state <= EXPONENT;
          end
        end
        EXPONENT: begin
          if (total == '0 || total <= threshold) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (wait_count == 8'(LOAD_CYCLES)) begin
            state <= STEP;
          end
        end
        STEP: begin
          if (step_now && step_count == 7'(STEPS - 1)) begin
            state <= FINAL;
          end
        end
        FINAL: begin
          if (wait_count == 8'(STEP_CYCLES + FINAL_CYCLES)) begin
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          if (park_result_valid[0]) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (!vector_pending && fifo_count < 4'(FIFO_DEPTH)) begin
            state <= VALUES;
          end
        end
        VALUES: begin
          if (value_push && word == 4'(VALUE_WORDS - 1)) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (vstore_drain_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // cycles since the state changed or the last step
  always_ff @(posedge clk) begin
    previous <= state;
  end

  always_ff @(posedge clk) begin
    if (state != previous || step_now) begin
      wait_count <= '0;
    end else if (wait_count != 8'hff) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  // park commands: norm, scaled load, magnitudes
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= (state == IDLE && start) || (state == EXPONENT && (total == '0 || total <= threshold))
                     || (state == FINAL && wait_count == 8'(STEP_CYCLES + FINAL_CYCLES));
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      command <= {OP_NORM, 19'd0, range_cell, 5'd0};
    end else if (state == EXPONENT) begin
      command <= {OP_SOLVE, 8'd0, (total == '0) ? 5'd0 : 5'(exponent), SLOT, 4'd0, range_cell, 5'd0};
    end else begin
      command <= {OP_MAGNITUDE, 13'd0, SLOT, 14'd0};
    end
  end

  // norm of the whole factor, one partial sum a cycle; the partial sums
  // cross the spine, so each is registered before it is added
  always_ff @(posedge clk) begin
    if (state != SUM) begin
      sum_index <= '0;
    end else begin
      sum_index <= sum_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SUM) begin
      partial <= park_result[sum_index[2:0]][35:0];
    end
  end

  // smallest exponent from -13 up with the sum at most 2^(29 + 2e)
  always_ff @(posedge clk) begin
    if (state == NORM) begin
      total <= '0;
      threshold <= 40'd1 << (29 + 2 * EXPONENT_MIN);
      exponent <= 5'(EXPONENT_MIN);
    end else if (state == SUM && sum_index != 4'd0) begin
      total <= total + 39'(partial);
    end else if (state == EXPONENT && total == '0) begin
      exponent <= '0;
    end else if (state == EXPONENT && total > threshold) begin
      threshold <= threshold << 2;
      exponent <= exponent + 5'sd1;
    end
  end

  // steps, the tiles and the vector store together
  assign step_now = (state == STEP) & vstore_step_ready
                  & (wait_count >= 8'(STEP_CYCLES) || step_count == 7'd0);

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      step_count <= '0;
    end else if (step_now) begin
      step_count <= step_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_command <= '0;
      vstore_step_valid <= 1'b0;
    end else begin
      ctl_command <= '0;
      vstore_step_valid <= step_now;
      if (step_now) begin
        ctl_command <= {COMMAND_STEP, SLOT, step_count[3:0], 8'd0};
      end else if (state == FINAL && wait_count == 8'(STEP_CYCLES)) begin
        ctl_command <= {COMMAND_FINAL, SLOT, 4'd0, 8'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_now) begin
      vstore_step_first <= (step_count == 7'd0);
      vstore_step_half <= half;
      vstore_step_odd <= step_count[0];
    end
  end

  // V of consecutive cells alternates between the halves of the store
  always_ff @(posedge clk) begin
    if (reset) begin
      half <= 1'b0;
    end else if (done) begin
      half <= ~half;
    end
  end

  // singular values, two a word, from the magnitudes held at the park results
  always_comb begin
    if (word < 4'(VALUE_WORDS / 2)) begin
      magnitude[0] = park_result[2 * word[1:0]][19:0];
      magnitude[1] = park_result[2 * word[1:0] + 1][19:0];
    end else begin
      magnitude[0] = park_result[3'(CHANNELS - 1) - 3'(2 * word)][51:32];
      magnitude[1] = park_result[3'(CHANNELS - 2) - 3'(2 * word)][51:32];
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      value_shift <= exponent + 5'sd4;
    end
  end

  // the park results cross the spine, so they are registered before the shift
  always_ff @(posedge clk) begin
    magnitude_held <= magnitude;
  end

  always_ff @(posedge clk) begin
    if (state != VALUES || value_push) begin
      fresh <= 1'b0;
    end else begin
      fresh <= 1'b1;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_value
    logic [31:0] rounded;

    assign rounded = 32'(magnitude_held[index]) + ((32'd1 << (-value_shift)) >> 1);

    always_comb begin
      if (value_shift >= 0) begin
        value[index] = 32'(magnitude_held[index]) << value_shift;
      end else begin
        value[index] = rounded >> (-value_shift);
      end
    end
  end

  assign value_push = (state == VALUES) & fresh & (fifo_count < 4'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (state != VALUES) begin
      word <= '0;
    end else if (value_push) begin
      word <= word + 4'd1;
    end
  end

  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    push_data = {value[1], value[0]};
    if (state == HEADER && !vector_pending && fifo_count < 4'(FIFO_DEPTH)) begin
      push = 1'b1;
      push_data = {status[31:13], exponent, status[7:0], 27'd0, range_cell};
    end else if (value_push) begin
      push = 1'b1;
    end
  end

  // V follows the values of its cell
  always_ff @(posedge clk) begin
    if (reset) begin
      vstore_drain_valid <= 1'b0;
      vector_pending <= 1'b0;
    end else begin
      vstore_drain_valid <= 1'b0;
      if (done) begin
        vstore_drain_valid <= 1'b1;
        vector_pending <= 1'b1;
      end else if (vector_done) begin
        vector_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      vstore_drain_half <= half;
    end
  end

endmodule
