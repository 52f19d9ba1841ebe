`timescale 1ps/1ps

module res_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_port_enable;
  logic snap_port_enable;
  logic core_reset;
  logic core_gate_force;
  logic ring_port_enable;
  logic res_word_valid = 1'b0;
  logic [63:0] res_word_data = '0;
  logic res_word_last = 1'b0;
  logic res_word_ready;
  logic res_out_valid;
  logic [63:0] res_out_data;
  logic res_out_last;
  logic res_out_ready = 1'b0;
  logic output_busy;
  logic output_clock;

  int failures = 0;
  longint sent = 0;
  longint received = 0;
  int words = 4000;
  logic held_valid = 1'b0;
  logic [64:0] held_word;

  always begin
    #354 clk = 1'b1;
    #355 clk = 1'b0;
  end

  sse_reset_ctl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(clk),
    .ring_rst_n(rst_n),
    .snap_port_enable(snap_port_enable),
    .res_port_enable(core_port_enable),
    .core_reset(core_reset),
    .core_gate_force(core_gate_force),
    .ring_port_enable(ring_port_enable)
  );

  sse_clock_gate u_gate (
    .clk(clk),
    .enable(core_gate_force | res_word_valid | output_busy),
    .test_enable(1'b0),
    .gated_clock(output_clock)
  );

  sse_res_out u_out (
    .clk(output_clock),
    .core_reset(core_reset),
    .core_port_enable(core_port_enable),
    .busy(output_busy),
    .res_word_valid(res_word_valid),
    .res_word_data(res_word_data),
    .res_word_last(res_word_last),
    .res_word_ready(res_word_ready),
    .res_out_valid(res_out_valid),
    .res_out_data(res_out_data),
    .res_out_last(res_out_last),
    .res_out_ready(res_out_ready)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $error("%0t ps: %s", $time, message);
    end
  endtask

  function automatic logic [64:0] word(input longint index);
    return {index % 137 == 136, 64'(index * 64'h9e37_79b9_7f4a_7c15)};
  endfunction

  // core side: a word offered stays offered until taken
  always @(posedge clk) begin
    if (core_reset) begin
      res_word_valid <= 1'b0;
    end else begin
      if (res_word_valid && res_word_ready) begin
        sent = sent + 1;
      end
      if (sent < words && (res_word_valid && !res_word_ready || $urandom_range(0, 3) != 0)) begin
        res_word_valid <= 1'b1;
        {res_word_last, res_word_data} <= word(sent);
      end else begin
        res_word_valid <= 1'b0;
      end
    end
  end

  // east side: random ready, order and stability checked
  always @(posedge clk) begin
    if (core_port_enable && !core_reset) begin
      if (held_valid) begin
        check(res_out_valid && {res_out_last, res_out_data} == held_word, "output changed while stalled");
      end
      if (res_out_valid && res_out_ready) begin
        check({res_out_last, res_out_data} == word(received), $sformatf("word %0d", received));
        received = received + 1;
      end
      held_valid <= res_out_valid & ~res_out_ready;
      held_word <= {res_out_last, res_out_data};
    end else begin
      held_valid <= 1'b0;
    end
    res_out_ready <= ($urandom_range(0, 2) != 0);
  end

  initial begin
    #20000;
    rst_n = 1'b1;
    wait (received == 2000);
    check(sent - received <= 4, "at most four words inside");

    // core reset in mid-traffic drops the words inside
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(!res_out_valid, "valid drops as the reset asserts");
    #10000;
    received = sent;
    @(negedge clk);
    rst_n = 1'b1;
    wait (received == words);
    repeat (10) @(posedge clk);
    check(!res_out_valid, "no extra word");
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $error("watchdog");
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
