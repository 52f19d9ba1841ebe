module sse_top
  import sse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic snap_in_valid,
  input  logic [127:0] snap_in_data,
  input  logic snap_in_last,
  output logic snap_in_ready,
  output logic res_out_valid,
  output logic [63:0] res_out_data,
  output logic res_out_last,
  input  logic res_out_ready,
  input  logic ring_in,
  input  logic ring_en,
  input  logic ring_update,
  output logic ring_out,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  logic test_enable;

  logic snap_port_enable;
  logic res_port_enable;
  logic core_reset;
  logic core_gate_force;
  logic core_gate_force_next;
  logic ring_port_enable;

  logic config_request;
  logic [44:0] config_hold;
  logic config_ack;
  logic config_fetch;
  logic status_request;
  logic status_ack;
  logic [46:0] status_hold;
  logic config_valid;
  logic config_event;
  logic [29:0] solve_mask;
  logic [7:0] banks_per_dwell;
  logic [2:0] input_shift;
  logic readout;
  logic enable;

  logic framing_event;
  logic line_event;
  logic dwell_event;
  logic dwell_open;
  logic input_busy;
  logic snap_offered;
  logic snap_port_open;
  logic buffer_busy;
  logic write_lo_valid;
  logic write_lo_bank;
  logic [7:0] write_lo_slot;
  logic [255:0] write_lo_data;
  logic write_hi_valid;
  logic write_hi_bank;
  logic [7:0] write_hi_slot;
  logic [255:0] write_hi_data;
  logic buf_rd_en;
  logic buf_rd_bank;
  logic [7:0] buf_rd_addr;
  logic [511:0] buf_rd_data;
  logic [1:0] buf_release;
  logic [1:0] buf_bank_full;
  logic [71:0] buf_bank_info;

  logic res_word_valid;
  logic [63:0] res_word_data;
  logic res_word_last;
  logic res_word_ready;
  logic output_busy;

  logic ctl_frame;
  logic [1:0] ctl_mode;
  logic ctl_snap_valid;
  logic [1:0] ctl_snap_slot;
  logic [15:0] ctl_command;
  logic [TILES-1:0][63:0] snap_data;
  logic [TILES-1:0][1:0] tile_status;
  logic [TILES-1:0] tile_reset;
  logic [TILES-1:0] tile_gate_force;
  logic [TILES-1:0] tile_clock_enable;
  logic [TILES-1:0] tile_clock;
  logic saturation_event;
  logic [TILES-1:0] tile_saturation;

  logic [TILES-1:0][BCAST_W-1:0] bcast_tile_word;
  logic [TILES-1:0] bcast_tile_valid;
  logic [BCAST_LANES-1:0][BCAST_W-1:0] bcast_lane_word;
  logic [BCAST_LANES-1:0] bcast_lane_valid;
  logic [BCAST_LANES-1:0][BCAST_W-1:0] bcast_lane_word_east;
  logic [BCAST_LANES-1:0] bcast_lane_valid_east;
  logic [TILES-1:0][63:0] xchg_out_data;
  logic [TILES-1:0] xchg_out_valid;
  logic [TILES-1:0][63:0] xchg_in_left;
  logic [TILES-1:0][63:0] xchg_in_right;

  logic park_clock_enable;
  logic park_command_valid;
  logic [31:0] park_command;
  logic [TILES-1:0][1:0] park_wr_en;
  logic [TILES-1:0][1:0][PARK_ADDR_W-1:0] park_wr_addr;
  logic [TILES-1:0][63:0] park_wr_data;
  logic [TILES-1:0][1:0] park_rd_en;
  logic [TILES-1:0][1:0][PARK_ADDR_W-1:0] park_rd_addr;
  logic [TILES-1:0][63:0] park_rd_data;
  logic [4:0] park_sram_op;
  logic [4:0] park_sram_index;
  logic [4:0] park_sram_cell;
  logic [3:0] park_sram_shared;
  logic [2:0] park_sram_tile;
  logic [5:0] park_action_op;
  logic [4:0] park_action_index;
  logic [1:0] park_action_slot;
  logic [2:0] park_action_flags;
  logic park_action_upper;
  logic park_scale_right;
  logic [4:0] park_scale_amount;
  logic [TILES-1:0] park_result_valid;
  logic [TILES-1:0][63:0] park_result;

  logic vstore_busy;
  logic vstore_step_valid;
  logic vstore_step_first;
  logic vstore_step_half;
  logic vstore_step_odd;
  logic vstore_step_ready;
  logic vstore_drain_valid;
  logic vstore_drain_half;
  logic vstore_drain_ready;
  logic vstore_result_valid;
  logic [63:0] vstore_result_data;
  logic vstore_result_last;
  logic vstore_result_ready;
  logic vstore_saturation;

  logic input_clock;
  logic output_clock;
  logic park_clock;
  logic vstore_clock;

  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;

  // the flow stitches the chains and drives scan_out
  assign scan_out = '0;
  assign test_enable = scan_en | test_mode;

  // resets
  sse_reset_ctl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .snap_port_enable(snap_port_enable),
    .res_port_enable(res_port_enable),
    .core_reset(core_reset),
    .core_gate_force(core_gate_force),
    .core_gate_force_next(core_gate_force_next),
    .ring_port_enable(ring_port_enable)
  );

  // configuration ring and its core side
  sse_ring u_ring (
    .ring_clk(ring_clk),
    .ring_port_enable(ring_port_enable),
    .ring_in(ring_in),
    .ring_en(ring_en),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .config_request(config_request),
    .config_hold(config_hold),
    .config_ack(config_ack),
    .config_fetch(config_fetch),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_hold(status_hold)
  );

  sse_config u_config (
    .clk(clk),
    .core_reset(core_reset),
    .config_request(config_request),
    .config_hold(config_hold),
    .config_ack(config_ack),
    .config_fetch(config_fetch),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_hold(status_hold),
    .config_valid(config_valid),
    .config_event(config_event),
    .solve_mask(solve_mask),
    .banks_per_dwell(banks_per_dwell),
    .input_shift(input_shift),
    .readout(readout),
    .enable(enable),
    .framing_event(framing_event),
    .line_event(line_event),
    .dwell_event(dwell_event),
    .saturation_event(saturation_event),
    .dwell_open(dwell_open),
    .bank_full(buf_bank_full)
  );

  // snapshot input and buffer
  // The input group runs while its port is open, and for a read, a release
  // or a new configuration, since each can change snap_in_ready. The port's
  // reset mask stays out of the enable, which the reset forces on anyway. A
  // beat held at a closed port wakes the group through a pin flop, so that no
  // port reaches the gate's enable.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      snap_offered <= 1'b0;
    end else begin
      snap_offered <= snap_in_valid;
    end
  end

  sse_clock_gate u_input_gate (
    .clk(clk),
    .enable(core_gate_force | snap_port_open | snap_offered | input_busy | buffer_busy | buf_rd_en
            | (|buf_release) | config_event),
    .test_enable(test_enable),
    .gated_clock(input_clock)
  );

  sse_snap_in u_snap_in (
    .clk(input_clock),
    .core_reset(core_reset),
    .core_port_enable(snap_port_enable),
    .test_enable(test_enable),
    .snap_in_valid(snap_in_valid),
    .snap_in_data(snap_in_data),
    .snap_in_last(snap_in_last),
    .snap_in_ready(snap_in_ready),
    .port_open(snap_port_open),
    .config_valid(config_valid),
    .solve_mask(solve_mask),
    .banks_per_dwell(banks_per_dwell),
    .input_shift(input_shift),
    .readout(readout),
    .enable(enable),
    .framing_event(framing_event),
    .line_event(line_event),
    .dwell_event(dwell_event),
    .dwell_open(dwell_open),
    .busy(input_busy),
    .write_lo_valid(write_lo_valid),
    .write_lo_bank(write_lo_bank),
    .write_lo_slot(write_lo_slot),
    .write_lo_data(write_lo_data),
    .write_hi_valid(write_hi_valid),
    .write_hi_bank(write_hi_bank),
    .write_hi_slot(write_hi_slot),
    .write_hi_data(write_hi_data),
    .buf_rd_en(buf_rd_en),
    .buf_rd_bank(buf_rd_bank),
    .buf_rd_addr(buf_rd_addr),
    .buf_release(buf_release),
    .buf_bank_full(buf_bank_full),
    .buf_bank_info(buf_bank_info)
  );

  sse_snap_buf u_snap_buf (
    .clk(input_clock),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .busy(buffer_busy),
    .write_lo_valid(write_lo_valid),
    .write_lo_bank(write_lo_bank),
    .write_lo_slot(write_lo_slot),
    .write_lo_data(write_lo_data),
    .write_hi_valid(write_hi_valid),
    .write_hi_bank(write_hi_bank),
    .write_hi_slot(write_hi_slot),
    .write_hi_data(write_hi_data),
    .buf_rd_en(buf_rd_en),
    .buf_rd_bank(buf_rd_bank),
    .buf_rd_addr(buf_rd_addr),
    .buf_rd_data(buf_rd_data)
  );

  // scheduler
  sse_sched u_sched (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .buf_bank_full(buf_bank_full),
    .buf_bank_info(buf_bank_info),
    .buf_rd_en(buf_rd_en),
    .buf_rd_bank(buf_rd_bank),
    .buf_rd_addr(buf_rd_addr),
    .buf_rd_data(buf_rd_data),
    .buf_release(buf_release),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data),
    .tile_status(tile_status),
    .tile_clock_enable(tile_clock_enable),
    .park_clock_enable(park_clock_enable),
    .park_command_valid(park_command_valid),
    .park_command(park_command),
    .park_result_valid(park_result_valid),
    .park_result(park_result),
    .vstore_step_valid(vstore_step_valid),
    .vstore_step_first(vstore_step_first),
    .vstore_step_half(vstore_step_half),
    .vstore_step_odd(vstore_step_odd),
    .vstore_step_ready(vstore_step_ready),
    .vstore_drain_valid(vstore_drain_valid),
    .vstore_drain_half(vstore_drain_half),
    .vstore_drain_ready(vstore_drain_ready),
    .vstore_result_valid(vstore_result_valid),
    .vstore_result_data(vstore_result_data),
    .vstore_result_last(vstore_result_last),
    .vstore_result_ready(vstore_result_ready),
    .res_word_valid(res_word_valid),
    .res_word_data(res_word_data),
    .res_word_last(res_word_last),
    .res_word_ready(res_word_ready)
  );

  // broadcast lanes and column exchange
  sse_bcast u_bcast (
    .clk(clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .tile_word(bcast_tile_word),
    .tile_valid(bcast_tile_valid),
    .lane_word(bcast_lane_word),
    .lane_valid(bcast_lane_valid),
    .lane_word_east(bcast_lane_word_east),
    .lane_valid_east(bcast_lane_valid_east),
    .xchg_out_data(xchg_out_data),
    .xchg_out_valid(xchg_out_valid),
    .xchg_in_left(xchg_in_left),
    .xchg_in_right(xchg_in_right)
  );

  // factor park, one controller and macro per tile
  sse_clock_gate u_park_gate (
    .clk(clk),
    .enable(park_clock_enable | core_gate_force),
    .test_enable(test_enable),
    .gated_clock(park_clock)
  );

  sse_park_control u_park_control (
    .clk(park_clock),
    .reset(core_reset),
    .command_valid(park_command_valid),
    .command(park_command),
    .sram_op(park_sram_op),
    .sram_index(park_sram_index),
    .sram_cell(park_sram_cell),
    .sram_shared(park_sram_shared),
    .sram_tile(park_sram_tile),
    .action_op(park_action_op),
    .action_index(park_action_index),
    .action_slot(park_action_slot),
    .action_flags(park_action_flags),
    .action_upper(park_action_upper),
    .scale_right(park_scale_right),
    .scale_amount(park_scale_amount)
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : g_park
    sse_park #(
      .TILE(tile)
    ) u_park (
      .clk(park_clock),
      .reset(core_reset),
      .sram_op(park_sram_op),
      .sram_index(park_sram_index),
      .sram_cell(park_sram_cell),
      .sram_shared(park_sram_shared),
      .sram_tile(park_sram_tile),
      .action_op(park_action_op),
      .action_index(park_action_index),
      .action_slot(park_action_slot),
      .action_flags(park_action_flags),
      .action_upper(park_action_upper),
      .scale_right(park_scale_right),
      .scale_amount(park_scale_amount),
      .result_valid(park_result_valid[tile]),
      .result(park_result[tile]),
      .park_wr_en(park_wr_en[tile]),
      .park_wr_addr(park_wr_addr[tile]),
      .park_wr_data(park_wr_data[tile]),
      .park_rd_en(park_rd_en[tile]),
      .park_rd_addr(park_rd_addr[tile]),
      .park_rd_data(park_rd_data[tile])
    );
  end

  // vector store
  sse_clock_gate u_vstore_gate (
    .clk(clk),
    .enable(vstore_busy | vstore_step_valid | vstore_drain_valid | core_gate_force),
    .test_enable(test_enable),
    .gated_clock(vstore_clock)
  );

  sse_vstore u_vstore (
    .clk(vstore_clock),
    .reset(core_reset),
    .test_enable(test_enable),
    .busy(vstore_busy),
    .step_valid(vstore_step_valid),
    .step_first(vstore_step_first),
    .step_half(vstore_step_half),
    .step_odd(vstore_step_odd),
    .step_ready(vstore_step_ready),
    .drain_valid(vstore_drain_valid),
    .drain_half(vstore_drain_half),
    .drain_ready(vstore_drain_ready),
    .lane_word(bcast_lane_word_east),
    .lane_valid(bcast_lane_valid_east),
    .result_valid(vstore_result_valid),
    .result_data(vstore_result_data),
    .result_last(vstore_result_last),
    .result_ready(vstore_result_ready),
    .saturation(vstore_saturation)
  );

  // result output
  sse_clock_gate u_output_gate (
    .clk(clk),
    .enable(core_gate_force | res_word_valid | output_busy),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  sse_res_out u_res_out (
    .clk(output_clock),
    .core_reset(core_reset),
    .core_port_enable(res_port_enable),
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

  // tile resets, one register per tile beside its pins
  always_ff @(posedge clk) begin
    tile_reset <= {TILES{core_reset}};
  end

  // root gate forcing, one copy of core_gate_force per tile beside its root
  // gate: the gate's clock pin is reached about 420 ps before the spine's
  // registers, so its enable must come from a register at the gate
  always_ff @(posedge clk) begin
    tile_gate_force <= {TILES{core_gate_force_next}};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      saturation_event <= 1'b0;
    end else begin
      saturation_event <= (|tile_saturation) | vstore_saturation;
    end
  end

  // tiles
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    assign tile_saturation[tile] = tile_status[tile][0];

    sse_clock_gate u_tile_gate (
      .clk(clk),
      .enable(tile_clock_enable[tile] | tile_gate_force[tile]),
      .test_enable(test_enable),
      .gated_clock(tile_clock[tile])
    );
  end

  sse_tile u_tile0 (
    .clk(tile_clock[0]),
    .ctl_reset(tile_reset[0]),
    .tile_id(3'd0),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data[0]),
    .ctl_status(tile_status[0]),
    .bcast_out_word(bcast_tile_word[0]),
    .bcast_out_valid(bcast_tile_valid[0]),
    .bcast_in_word(bcast_lane_word),
    .bcast_in_valid(bcast_lane_valid),
    .park_wr_en(park_wr_en[0]),
    .park_wr_addr(park_wr_addr[0]),
    .park_wr_data(park_wr_data[0]),
    .park_rd_en(park_rd_en[0]),
    .park_rd_addr(park_rd_addr[0]),
    .park_rd_data(park_rd_data[0]),
    .xchg_out_data(xchg_out_data[0]),
    .xchg_out_valid(xchg_out_valid[0]),
    .xchg_in_left(xchg_in_left[0]),
    .xchg_in_right(xchg_in_right[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[0])
  );

  sse_tile u_tile1 (
    .clk(tile_clock[1]),
    .ctl_reset(tile_reset[1]),
    .tile_id(3'd1),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data[1]),
    .ctl_status(tile_status[1]),
    .bcast_out_word(bcast_tile_word[1]),
    .bcast_out_valid(bcast_tile_valid[1]),
    .bcast_in_word(bcast_lane_word),
    .bcast_in_valid(bcast_lane_valid),
    .park_wr_en(park_wr_en[1]),
    .park_wr_addr(park_wr_addr[1]),
    .park_wr_data(park_wr_data[1]),
    .park_rd_en(park_rd_en[1]),
    .park_rd_addr(park_rd_addr[1]),
    .park_rd_data(park_rd_data[1]),
    .xchg_out_data(xchg_out_data[1]),
    .xchg_out_valid(xchg_out_valid[1]),
    .xchg_in_left(xchg_in_left[1]),
    .xchg_in_right(xchg_in_right[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[1])
  );

  sse_tile u_tile2 (
    .clk(tile_clock[2]),
    .ctl_reset(tile_reset[2]),
    .tile_id(3'd2),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data[2]),
    .ctl_status(tile_status[2]),
    .bcast_out_word(bcast_tile_word[2]),
    .bcast_out_valid(bcast_tile_valid[2]),
    .bcast_in_word(bcast_lane_word_east),
    .bcast_in_valid(bcast_lane_valid_east),
    .park_wr_en(park_wr_en[2]),
    .park_wr_addr(park_wr_addr[2]),
    .park_wr_data(park_wr_data[2]),
    .park_rd_en(park_rd_en[2]),
    .park_rd_addr(park_rd_addr[2]),
    .park_rd_data(park_rd_data[2]),
    .xchg_out_data(xchg_out_data[2]),
    .xchg_out_valid(xchg_out_valid[2]),
    .xchg_in_left(xchg_in_left[2]),
    .xchg_in_right(xchg_in_right[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[2])
  );

  sse_tile u_tile3 (
    .clk(tile_clock[3]),
    .ctl_reset(tile_reset[3]),
    .tile_id(3'd3),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data[3]),
    .ctl_status(tile_status[3]),
    .bcast_out_word(bcast_tile_word[3]),
    .bcast_out_valid(bcast_tile_valid[3]),
    .bcast_in_word(bcast_lane_word_east),
    .bcast_in_valid(bcast_lane_valid_east),
    .park_wr_en(park_wr_en[3]),
    .park_wr_addr(park_wr_addr[3]),
    .park_wr_data(park_wr_data[3]),
    .park_rd_en(park_rd_en[3]),
    .park_rd_addr(park_rd_addr[3]),
    .park_rd_data(park_rd_data[3]),
    .xchg_out_data(xchg_out_data[3]),
    .xchg_out_valid(xchg_out_valid[3]),
    .xchg_in_left(xchg_in_left[3]),
    .xchg_in_right(xchg_in_right[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[3])
  );

  sse_tile u_tile4 (
    .clk(tile_clock[4]),
    .ctl_reset(tile_reset[4]),
    .tile_id(3'd4),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data[4]),
    .ctl_status(tile_status[4]),
    .bcast_out_word(bcast_tile_word[4]),
    .bcast_out_valid(bcast_tile_valid[4]),
    .bcast_in_word(bcast_lane_word_east),
    .bcast_in_valid(bcast_lane_valid_east),
    .park_wr_en(park_wr_en[4]),
    .park_wr_addr(park_wr_addr[4]),
    .park_wr_data(park_wr_data[4]),
    .park_rd_en(park_rd_en[4]),
    .park_rd_addr(park_rd_addr[4]),
    .park_rd_data(park_rd_data[4]),
    .xchg_out_data(xchg_out_data[4]),
    .xchg_out_valid(xchg_out_valid[4]),
    .xchg_in_left(xchg_in_left[4]),
    .xchg_in_right(xchg_in_right[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[4])
  );

  sse_tile u_tile5 (
    .clk(tile_clock[5]),
    .ctl_reset(tile_reset[5]),
    .tile_id(3'd5),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data[5]),
    .ctl_status(tile_status[5]),
    .bcast_out_word(bcast_tile_word[5]),
    .bcast_out_valid(bcast_tile_valid[5]),
    .bcast_in_word(bcast_lane_word_east),
    .bcast_in_valid(bcast_lane_valid_east),
    .park_wr_en(park_wr_en[5]),
    .park_wr_addr(park_wr_addr[5]),
    .park_wr_data(park_wr_data[5]),
    .park_rd_en(park_rd_en[5]),
    .park_rd_addr(park_rd_addr[5]),
    .park_rd_data(park_rd_data[5]),
    .xchg_out_data(xchg_out_data[5]),
    .xchg_out_valid(xchg_out_valid[5]),
    .xchg_in_left(xchg_in_left[5]),
    .xchg_in_right(xchg_in_right[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[5])
  );

  sse_tile u_tile6 (
    .clk(tile_clock[6]),
    .ctl_reset(tile_reset[6]),
    .tile_id(3'd6),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data[6]),
    .ctl_status(tile_status[6]),
    .bcast_out_word(bcast_tile_word[6]),
    .bcast_out_valid(bcast_tile_valid[6]),
    .bcast_in_word(bcast_lane_word),
    .bcast_in_valid(bcast_lane_valid),
    .park_wr_en(park_wr_en[6]),
    .park_wr_addr(park_wr_addr[6]),
    .park_wr_data(park_wr_data[6]),
    .park_rd_en(park_rd_en[6]),
    .park_rd_addr(park_rd_addr[6]),
    .park_rd_data(park_rd_data[6]),
    .xchg_out_data(xchg_out_data[6]),
    .xchg_out_valid(xchg_out_valid[6]),
    .xchg_in_left(xchg_in_left[6]),
    .xchg_in_right(xchg_in_right[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[6])
  );

  sse_tile u_tile7 (
    .clk(tile_clock[7]),
    .ctl_reset(tile_reset[7]),
    .tile_id(3'd7),
    .ctl_frame(ctl_frame),
    .ctl_mode(ctl_mode),
    .ctl_snap_valid(ctl_snap_valid),
    .ctl_snap_slot(ctl_snap_slot),
    .ctl_command(ctl_command),
    .snap_data(snap_data[7]),
    .ctl_status(tile_status[7]),
    .bcast_out_word(bcast_tile_word[7]),
    .bcast_out_valid(bcast_tile_valid[7]),
    .bcast_in_word(bcast_lane_word),
    .bcast_in_valid(bcast_lane_valid),
    .park_wr_en(park_wr_en[7]),
    .park_wr_addr(park_wr_addr[7]),
    .park_wr_data(park_wr_data[7]),
    .park_rd_en(park_rd_en[7]),
    .park_rd_addr(park_rd_addr[7]),
    .park_rd_data(park_rd_data[7]),
    .xchg_out_data(xchg_out_data[7]),
    .xchg_out_valid(xchg_out_valid[7]),
    .xchg_in_left(xchg_in_left[7]),
    .xchg_in_right(xchg_in_right[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[7])
  );

endmodule
