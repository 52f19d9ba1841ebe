module sse_config (
  input  logic clk,
  input  logic core_reset,
  input  logic config_request,
  input  logic [44:0] config_hold,
  output logic config_ack,
  output logic config_fetch,
  input  logic status_request,
  output logic status_ack,
  output logic [46:0] status_hold,
  output logic config_valid,
  output logic config_event,
  output logic [29:0] solve_mask,
  output logic [7:0] banks_per_dwell,
  output logic [2:0] input_shift,
  output logic readout,
  output logic enable,
  input  logic framing_event,
  input  logic line_event,
  input  logic dwell_event,
  input  logic saturation_event,
  input  logic dwell_open,
  input  logic [1:0] bank_full
);

  logic config_request_seen;
  logic status_request_seen;
  logic config_capture;
  logic clear_errors;
  logic field_error;
  logic framing_error;
  logic saturation_error;
  logic bad_field;
  logic [15:0] dwell_count;
  logic [15:0] line_count;
  logic [7:0] discard_count;
  logic [46:0] status_live;

  sse_sync2 #(.WIDTH(2)) u_request_sync (
    .clk(clk),
    .data_in({status_request, config_request}),
    .data_out({status_request_seen, config_request_seen})
  );

  // configuration transfer
  // the acknowledge only follows the request, so a core reset leaves the
  // handshake running. A transfer that meets the reset is dropped and the
  // fetch below asks for another one.
  always_ff @(posedge clk) begin
    config_ack <= config_request_seen;
  end

  assign config_capture = config_request_seen & ~config_ack & ~core_reset;
  assign clear_errors = config_capture & config_hold[43];
  assign field_error = config_capture & (config_hold[44] | (config_hold[37:30] == 8'd0));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_valid <= 1'b0;
      config_fetch <= 1'b0;
      solve_mask <= 30'h3fff_ffff;
      banks_per_dwell <= 8'd1;
      input_shift <= 3'd0;
      readout <= 1'b0;
      enable <= 1'b1;
    end else if (config_capture) begin
      config_valid <= 1'b1;
      config_fetch <= 1'b0;
      solve_mask <= config_hold[29:0];
      banks_per_dwell <= (config_hold[37:30] == 8'd0) ? 8'd1 : config_hold[37:30];
      input_shift <= config_hold[40:38];
      readout <= config_hold[41];
      enable <= config_hold[42];
    end else if (!config_valid) begin
      config_fetch <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_event <= 1'b0;
    end else begin
      config_event <= config_capture;
    end
  end

  // sticky errors and counts
  always_ff @(posedge clk) begin
    if (core_reset) begin
      framing_error <= 1'b0;
      saturation_error <= 1'b0;
      bad_field <= 1'b0;
    end else begin
      framing_error <= framing_event | (framing_error & ~clear_errors);
      saturation_error <= saturation_event | (saturation_error & ~clear_errors);
      bad_field <= field_error | (bad_field & ~clear_errors);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dwell_count <= '0;
      line_count <= '0;
      discard_count <= '0;
    end else begin
      if (dwell_event) begin
        dwell_count <= dwell_count + 1'b1;
      end
      if (line_event) begin
        line_count <= line_count + 1'b1;
      end
      if (framing_event && discard_count != 8'hff) begin
        discard_count <= discard_count + 1'b1;
      end
    end
  end

  // status transfer, held stable while the ring samples it
  assign status_live = {discard_count, line_count, dwell_count, bank_full, dwell_open,
                        config_valid, bad_field, saturation_error, framing_error};

  always_ff @(posedge clk) begin
    status_ack <= status_request_seen;
  end

  always_ff @(posedge clk) begin
    if (status_request_seen && !status_ack) begin
      status_hold <= status_live;
    end
  end

endmodule
