module sse_vstore
  import sse_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_enable,
  output logic                                busy,

  input  logic                                step_valid,
  input  logic                                step_first,
  input  logic                                step_half,
  input  logic                                step_odd,
  output logic                                step_ready,

  input  logic                                drain_valid,
  input  logic                                drain_half,
  output logic                                drain_ready,

  input  logic [BCAST_LANES-1:0][BCAST_W-1:0] lane_word,
  input  logic [BCAST_LANES-1:0]              lane_valid,

  output logic                                result_valid,
  output logic [63:0]                         result_data,
  output logic                                result_last,
  input  logic                                result_ready,

  output logic                                saturation
);

  localparam int PAIRS = CHANNELS - 1;

  logic                        phase;
  logic                        listen;
  logic                        clear_even;
  logic                        clear_odd;
  logic                        even_ready;
  logic                        odd_ready;
  logic [PAIRS-1:0][DIR_W-1:0] direction;

  logic                        rotate_want;
  logic                        rotate_grant;
  logic                        rotate_first;
  logic                        rotate_half;
  logic                        rotate_odd;
  logic [2:0]                  rotate_row;
  logic [2:0]                  rotate_word;
  logic                        rotate_active;
  logic                        write_valid;
  logic                        write_due;
  logic [6:0]                  write_address;
  logic [63:0]                 write_data0;
  logic [63:0]                 write_data1;
  logic                        step_written;

  logic                        drain_want;
  logic                        drain_grant;
  logic                        drain_macro;
  logic [6:0]                  drain_address;
  logic                        drain_active;

  logic [1:0]                  request;
  logic [6:0]                  address;
  logic [63:0]                 read_data0;
  logic [63:0]                 read_data1;

  // every macro cycle is a read slot or a write slot in turn
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign busy = listen | rotate_active | drain_active;

  sse_vstore_words #(
    .PAIRS(PAIRS)
  ) u_words (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .listen(listen),
    .lane_word(lane_word),
    .lane_valid(lane_valid),
    .clear_even(clear_even),
    .clear_odd(clear_odd),
    .direction(direction),
    .even_ready(even_ready),
    .odd_ready(odd_ready)
  );

  sse_vstore_steps u_steps (
    .clk(clk),
    .reset(reset),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_half(step_half),
    .step_odd(step_odd),
    .step_ready(step_ready),
    .even_ready(even_ready),
    .odd_ready(odd_ready),
    .clear_even(clear_even),
    .clear_odd(clear_odd),
    .listen(listen),
    .read_want(rotate_want),
    .read_grant(rotate_grant),
    .read_first(rotate_first),
    .read_half(rotate_half),
    .read_odd(rotate_odd),
    .read_row(rotate_row),
    .read_word(rotate_word)
  );

  // A drain read takes a read slot before the rotation, which then waits one
  // slot, and takes a write slot only when no rotation write is due.
  assign write_due = phase & write_valid;
  assign drain_grant = drain_want & ~write_due;
  assign rotate_grant = rotate_want & ~phase & ~drain_want;

  assign request[0] = write_due | (rotate_grant & ~rotate_first) | (drain_grant & ~drain_macro);
  assign request[1] = write_due | (rotate_grant & ~rotate_first) | (drain_grant & drain_macro);

  always_comb begin
    if (write_due) begin
      address = write_address;
    end else if (drain_grant) begin
      address = drain_address;
    end else begin
      address = {rotate_half, rotate_row, rotate_word};
    end
  end

  sse_sram_128x64 u_sram0 (
    .clk(clk),
    .reset(reset),
    .request(request[0]),
    .write(write_due),
    .address(address),
    .write_data(write_data0),
    .read_data(read_data0)
  );

  sse_sram_128x64 u_sram1 (
    .clk(clk),
    .reset(reset),
    .request(request[1]),
    .write(write_due),
    .address(address),
    .write_data(write_data1),
    .read_data(read_data1)
  );

  sse_vstore_rotate #(
    .PAIRS(PAIRS)
  ) u_rotate (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .write_phase(phase),
    .read_grant(rotate_grant),
    .read_first(rotate_first),
    .read_half(rotate_half),
    .read_odd(rotate_odd),
    .read_row(rotate_row),
    .read_word(rotate_word),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .direction(direction),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data0(write_data0),
    .write_data1(write_data1),
    .step_written(step_written),
    .saturation(saturation),
    .active(rotate_active)
  );

  sse_vstore_drain u_drain (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .drain_valid(drain_valid),
    .drain_half(drain_half),
    .drain_ready(drain_ready),
    .step_valid(step_valid),
    .step_written(step_written),
    .read_want(drain_want),
    .read_grant(drain_grant),
    .read_macro(drain_macro),
    .read_address(drain_address),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_last(result_last),
    .result_ready(result_ready),
    .active(drain_active)
  );

endmodule
