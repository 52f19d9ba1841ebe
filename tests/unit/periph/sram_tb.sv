`timescale 1ps/1ps

module sram_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic request = 1'b0;
  logic write = 1'b0;
  logic [7:0] address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] wide_data;
  logic [63:0] park_data;
  logic [63:0] vector_data;
  logic [255:0] memory [256];
  logic [255:0] expected [$];
  logic [2:0] read_pipe = '0;
  int failures = 0;
  int reads = 0;
  logic last_request = 1'b0;

  always begin
    #354 clk = 1'b1;
    #355 clk = 1'b0;
  end

  sse_sram_256x256 u_wide (
    .clk(clk),
    .reset(reset),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(wide_data)
  );

  sse_sram_256x64 u_park (
    .clk(clk),
    .reset(reset),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data[63:0]),
    .read_data(park_data)
  );

  sse_sram_128x64 u_vector (
    .clk(clk),
    .reset(reset),
    .request(request & ~address[7]),
    .write(write),
    .address(address[6:0]),
    .write_data(write_data[63:0]),
    .read_data(vector_data)
  );

  // a read request is answered in the third cycle after it, and the data then holds
  always @(posedge clk) begin
    if (read_pipe[2]) begin
      if (wide_data != expected[0] || park_data != expected[0][63:0]
          || (!expected[0][255] && vector_data != expected[0][63:0])) begin
        failures++;
        $error("%0t ps: read data", $time);
      end
      void'(expected.pop_front());
      reads++;
    end
    read_pipe <= {read_pipe[1:0], request & ~write & ~reset};
  end

  // the macros are enabled only in the cycle after a request
  always @(posedge clk) begin
    if (!reset && u_wide.chip_enable != last_request) begin
      failures++;
      $error("%0t ps: macro enable does not follow the request", $time);
    end
    last_request <= request;
  end

  initial begin
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if ($urandom_range(0, 3) == 0) begin
        request <= 1'b0;
        write <= 1'b0;
      end else begin
        logic [7:0] where;
        where = 8'($urandom_range(0, 15));
        request <= 1'b1;
        write <= ($urandom_range(0, 1) == 0) || (memory[where] === 'x);
        address <= where;
        if (($urandom_range(0, 1) == 0) || (memory[where] === 'x)) begin
          write_data <= {where[7], $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 31'($urandom())};
        end
      end
      #1;
      if (request && write) begin
        memory[address] = write_data;
      end else if (request) begin
        expected.push_back(memory[address]);
      end
    end
    @(posedge clk);
    request <= 1'b0;
    repeat (6) @(posedge clk);
    if (failures == 0 && reads > 500) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d failures, %0d reads", failures, reads);
    end
    $finish;
  end

endmodule
