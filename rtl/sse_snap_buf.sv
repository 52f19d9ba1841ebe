module sse_snap_buf (
  input  logic clk,
  input  logic core_reset,
  input  logic test_enable,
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

  localparam int SELECT_COPIES = 16;
  localparam int SELECT_WIDTH = 512 / SELECT_COPIES;

  logic [1:0] read_bank_delay;
  logic [SELECT_COPIES-1:0] read_select;
  logic [2:0] read_pipe;
  logic [1:0] request_pipe;
  logic [511:0] bank_data [2];
  logic output_clock;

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

  // request, macro, capture and bank select: data four cycles after the request
  always_ff @(posedge clk) begin
    read_bank_delay <= {read_bank_delay[0], buf_rd_bank};
  end

  // bank select, one copy a channel
  always_ff @(posedge clk) begin
    read_select <= {SELECT_COPIES{read_bank_delay[1]}};
  end

  sse_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_pipe[2]),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      buf_rd_data[SELECT_WIDTH * copy +: SELECT_WIDTH] <= read_select[copy]
                                                        ? bank_data[1][SELECT_WIDTH * copy +: SELECT_WIDTH]
                                                        : bank_data[0][SELECT_WIDTH * copy +: SELECT_WIDTH];
    end
  end

  // the group clock must run until the macro has taken a request and the
  // output register has taken its data.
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
