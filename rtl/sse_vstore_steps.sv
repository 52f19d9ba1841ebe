module sse_vstore_steps (
  input  logic       clk,
  input  logic       reset,

  input  logic       step_valid,
  input  logic       step_first,
  input  logic       step_half,
  input  logic       step_odd,
  output logic       step_ready,

  input  logic       even_ready,
  input  logic       odd_ready,
  output logic       clear_even,
  output logic       clear_odd,
  output logic       listen,

  output logic       read_want,
  input  logic       read_grant,
  output logic       read_first,
  output logic       read_half,
  output logic       read_odd,
  output logic [2:0] read_row,
  output logic [2:0] read_word
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic [2:0] head;
  logic [2:0] next;
  logic [2:0] command;
  logic [5:0] position;
  logic       last_read;

  // queue of steps whose reads are not finished, {first, half, odd}
  assign command = {step_first, step_half, step_odd};
  assign last_read = read_grant && position == 6'd63;
  assign count_next = count + 2'(step_valid) - 2'(last_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      step_ready <= 1'b0;
    end else begin
      count <= count_next;
      step_ready <= count_next <= 2'd1;
    end
  end

  // commands come only while step_ready, so at most two are held
  always_ff @(posedge clk) begin
    if (last_read) begin
      if (count == 2'd2) begin
        head <= next;
      end else if (step_valid) begin
        head <= command;
      end
    end else if (step_valid) begin
      if (count == 2'd0) begin
        head <= command;
      end else begin
        next <= command;
      end
    end
  end

  // read position, row-major over both macros at once
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
    end else if (read_grant) begin
      position <= position + 6'd1;
    end
  end

  assign read_first = head[2];
  assign read_half = head[1];
  assign read_odd = head[0];
  assign read_row = position[5:3];
  assign read_word = position[2:0];
  assign read_want = count != 2'd0 && (head[0] ? odd_ready : even_ready);

  assign clear_even = last_read && !head[0];
  assign clear_odd = last_read && head[0];
  assign listen = count != 2'd0;

endmodule
