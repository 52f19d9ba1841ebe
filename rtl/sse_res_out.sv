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

  logic out_valid;
  logic skid_valid;
  logic [63:0] skid_data;
  logic skid_last;
  logic word_taken;
  logic out_free;

  // the core sees only flop outputs, never res_out_ready
  assign res_word_ready = ~skid_valid;
  assign word_taken = res_word_valid & res_word_ready;
  assign res_out_valid = out_valid & core_port_enable;
  assign out_free = ~out_valid | (res_out_ready & core_port_enable);
  assign busy = out_valid | skid_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | word_taken;
      skid_valid <= 1'b0;
    end else if (word_taken) begin
      skid_valid <= 1'b1;
    end
  end

  // east port registers
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        res_out_data <= skid_data;
        res_out_last <= skid_last;
      end else if (word_taken) begin
        res_out_data <= res_word_data;
        res_out_last <= res_word_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && word_taken) begin
      skid_data <= res_word_data;
      skid_last <= res_word_last;
    end
  end

endmodule
