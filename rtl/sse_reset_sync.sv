module sse_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic [1:0] stage;

  // the only asynchronous reset in the design, kept out of scan
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign sync_reset_n = stage[1];

endmodule
