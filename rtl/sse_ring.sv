module sse_ring (
  input  logic ring_clk,
  input  logic ring_port_enable,
  input  logic ring_in,
  input  logic ring_en,
  input  logic ring_update,
  output logic ring_out,
  output logic config_request,
  output logic [44:0] config_hold,
  input  logic config_ack,
  input  logic config_fetch,
  output logic status_request,
  input  logic status_ack,
  input  logic [46:0] status_hold
);

  localparam logic [44:0] CONFIG_DEFAULT = {4'b0010, 3'b000, 8'd1, 30'h3fff_ffff};

  logic ring_reset;
  logic [63:0] ring_shift;
  logic [44:0] shadow;
  logic shadow_fresh;
  logic config_ack_seen;
  logic config_fetch_seen;
  logic config_start;
  logic status_ack_seen;
  logic [46:0] status_ring;
  logic status_valid;
  logic [7:0] status_sequence;
  logic [63:0] status_word;
  logic reserved_set;

  assign ring_reset = ~ring_port_enable;

  // shift register
  assign status_word = {status_sequence, status_ring[46:7], 8'h00, status_ring[6:5],
                        status_valid, status_ring[4:0]};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_shift <= '0;
    end else if (ring_update) begin
      ring_shift <= status_word;
    end else if (ring_en) begin
      ring_shift <= {ring_in, ring_shift[63:1]};
    end
  end

  assign ring_out = ring_shift[0] & ring_port_enable;

  // shadow, packed as {reserved set, clear, enable, readout, shift, banks, mask}
  assign reserved_set = (|ring_shift[63:46]) | (|ring_shift[31:30]);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      shadow <= CONFIG_DEFAULT;
    end else if (ring_update) begin
      shadow <= {reserved_set, ring_shift[45:32], ring_shift[29:0]};
    end
  end

  // configuration transfer to the core
  sse_sync2 #(.WIDTH(2)) u_config_sync (
    .clk(ring_clk),
    .data_in({config_fetch, config_ack}),
    .data_out({config_fetch_seen, config_ack_seen})
  );

  assign config_start = ~config_request & ~config_ack_seen & (shadow_fresh | config_fetch_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request <= 1'b0;
      shadow_fresh <= 1'b0;
    end else begin
      shadow_fresh <= ring_update | (shadow_fresh & ~config_start);
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_seen) begin
        config_request <= 1'b0;
      end
    end
  end

  // not reset by the ring reset: the core may be sampling it at that moment.
  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_hold <= shadow;
    end
  end

  // status transfer from the core, repeated without end
  sse_sync2 u_status_sync (
    .clk(ring_clk),
    .data_in(status_ack),
    .data_out(status_ack_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_request <= 1'b0;
      status_ring <= '0;
      status_valid <= 1'b0;
      status_sequence <= '0;
    end else if (!status_request && !status_ack_seen) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_seen) begin
      status_request <= 1'b0;
      status_ring <= status_hold;
      status_valid <= 1'b1;
      status_sequence <= status_sequence + 1'b1;
    end
  end

endmodule
