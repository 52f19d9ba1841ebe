module sse_sched_feed
  import sse_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic                   load,
  input  logic                   capture,
  input  logic                   issue_valid,
  input  logic [4:0]             issue_cell,
  input  logic [1:0]             issue_slot,
  input  logic [2:0]             issue_shift,
  input  logic [511:0]           buf_rd_data,

  output logic                   ctl_frame,
  output logic                   ctl_snap_valid,
  output logic [4:0]             ctl_snap_cell,
  output logic [1:0]             ctl_snap_slot,
  output logic [TILES-1:0][63:0] snap_data
);

  logic [CHANNELS-1:0][2:0]  shift_amount;
  logic [CHANNELS-1:0][31:0] shifted;
  logic                      pending_valid;
  logic [4:0]                pending_cell;
  logic [1:0]                pending_slot;
  logic                      shift_clock;
  logic                      data_clock;

  // shift amount, one copy a channel
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      shift_amount[channel] <= issue_shift;
    end
  end

  // arithmetic shift of every part
  sse_clock_gate u_shift_gate (
    .clk(clk),
    .enable((load & issue_valid) | reset),
    .test_enable(test_enable),
    .gated_clock(shift_clock)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_shift
    logic signed [15:0] real_part;
    logic signed [15:0] imaginary_part;

    assign real_part = buf_rd_data[32 * channel +: 16];
    assign imaginary_part = buf_rd_data[32 * channel + 16 +: 16];

    always_ff @(posedge shift_clock) begin
      shifted[channel][15:0] <= real_part >>> shift_amount[channel];
      shifted[channel][31:16] <= imaginary_part >>> shift_amount[channel];
    end
  end

  // issue fields travel with the data
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (load) begin
      pending_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load && issue_valid) begin
      pending_cell <= issue_cell;
      pending_slot <= issue_slot;
    end
  end

  // frame at the tiles
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_frame <= 1'b0;
      ctl_snap_valid <= 1'b0;
      ctl_snap_cell <= '0;
      ctl_snap_slot <= '0;
    end else begin
      ctl_frame <= capture;
      if (capture) begin
        ctl_snap_valid <= pending_valid;
      end
      if (capture && pending_valid) begin
        ctl_snap_cell <= pending_cell;
        ctl_snap_slot <= pending_slot;
      end
    end
  end

  // tile t takes channels t and 15-t
  sse_clock_gate u_data_gate (
    .clk(clk),
    .enable((capture & pending_valid) | reset),
    .test_enable(test_enable),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    for (int tile = 0; tile < TILES; tile++) begin
      snap_data[tile] <= {shifted[CHANNELS-1-tile], shifted[tile]};
    end
  end

endmodule
