module sse_snap_buf (
  input  logic clk,
  input  logic core_reset,
  output logic busy,
  input  logic write_lo_valid,
  input  logic write_lo_bank,
  input  logic [7:0] write_lo_slot,
  input  logic [255:0] write_lo_data,
  input  logic write_hi_valid,
  input  logic write_hi_bank,
  input  logic [7:0] write_hi_slot,
  input  logic [255:0] write_hi_data,
  input  logic buf_rd_en,
  input  logic buf_rd_bank,
  input  logic [7:0] buf_rd_addr,
  output logic [511:0] buf_rd_data
);

  logic [2:0] read_bank_delay;
  logic [2:0] read_pipe;
  logic [1:0] request_pipe;
  logic [511:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read;
    logic lo_write;
    logic hi_write;

    assign read = buf_rd_en & (buf_rd_bank == bank);
    assign lo_write = write_lo_valid & (write_lo_bank == bank);
    assign hi_write = write_hi_valid & (write_hi_bank == bank);

    // channels 0 to 7
    sse_sram_256x256 u_lo (
      .clk(clk),
      .reset(core_reset),
      .request(read | lo_write),
      .write(~read),
      .address(read ? buf_rd_addr : write_lo_slot),
      .write_data(write_lo_data),
      .read_data(bank_data[bank][255:0])
    );

    // channels 8 to 15
    sse_sram_256x256 u_hi (
      .clk(clk),
      .reset(core_reset),
      .request(read | hi_write),
      .write(~read),
      .address(read ? buf_rd_addr : write_hi_slot),
      .write_data(write_hi_data),
      .read_data(bank_data[bank][511:256])
    );
  end

  // request, macro and capture: data three cycles after the request
  always_ff @(posedge clk) begin
    read_bank_delay <= {read_bank_delay[1:0], buf_rd_bank};
  end

  assign buf_rd_data = read_bank_delay[2] ? bank_data[1] : bank_data[0];

  // the group clock must run until the macro has taken a request and the
  // capture flop has taken its data.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pipe <= '0;
      request_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], buf_rd_en};
      request_pipe <= {request_pipe[0], buf_rd_en | write_lo_valid | write_hi_valid};
    end
  end

  assign busy = (|read_pipe) | (|request_pipe);

endmodule
