module sse_sram_256x256 (
  input  logic clk,
  input  logic reset,
  input  logic request,
  input  logic write,
  input  logic [7:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;
  logic write_enable;
  logic read_pending;
  logic [7:0] macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;

  // request flops beside the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      chip_enable <= request;
      write_enable <= request & write;
      read_pending <= chip_enable & ~write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      macro_address <= address;
    end
  end

  // the macro ignores its write data without we_in, so the register takes it
  // every cycle and no enable has to reach all 256 bits
  always_ff @(posedge clk) begin
    macro_write_data <= write_data;
  end

  // ce_in stays low between requests, which keeps the macro idle
  fakeram7_256x256 u_macro (
    .rd_out(macro_read_data),
    .addr_in(macro_address),
    .we_in(write_enable),
    .wd_in(macro_write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

  // capture flops beside the macro
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
