module sse_tile_slots
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int ENGINES = TILE_ENGINES,
  parameter int FRAME_CYCLES = frame_cycles(ENGINES),
  parameter int TAG_W = 16
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,
  input  logic [2:0]                    tile_id,
  input  logic [FRAME_CYCLES-1:0]       phase,

  input  logic [ENGINES-1:0]            read_valid,
  input  logic [ENGINES-1:0][1:0]       read_slot,
  output logic [ENGINES-1:0][31:0]      read_entry,

  input  logic [ENGINES-1:0]            write_valid,
  input  logic [ENGINES-1:0][TAG_W-1:0] write_tag,
  input  logic [ENGINES-1:0][31:0]      write_entry,
  input  logic [ENGINES-1:0][31:0]      write_second,

  input  logic [1:0]                    solve_slot,
  input  logic [1:0][4:0]               solve_read_position,
  output logic [1:0][31:0]              solve_read_data,
  input  logic [1:0][4:0]               send_position,
  output logic [1:0][31:0]              send_data,
  input  logic [1:0]                    solve_entry_valid,
  input  logic [1:0][31:0]              solve_entry,
  input  logic [1:0][DATA_W-1:0]        magnitude,

  input  logic [1:0]                    park_wr_en,
  input  logic [1:0][PARK_ADDR_W-1:0]   park_wr_addr,
  input  logic [63:0]                   park_wr_data,
  input  logic [1:0]                    park_rd_en,
  input  logic [1:0][PARK_ADDR_W-1:0]   park_rd_addr,
  output logic                          park_rd_valid,
  output logic [63:0]                   park_rd_data
);


  function automatic logic [4:0] to_position(input logic [4:0] entry, input logic [2:0] tile);
    if (entry == 5'(CELLS_PER_TILE - 1)) begin
      return 5'd0;
    end
    if (entry == {2'b00, tile}) begin
      return 5'd1;
    end
    if (entry < {2'b00, tile}) begin
      return entry + 5'd2;
    end
    return entry + 5'd1;
  endfunction

  logic [SLOTS-1:0][CELLS_PER_TILE-1:0][31:0] slot_entry;
  logic [1:0]                                 park_write_valid;
  logic [1:0][1:0]                            park_write_slot;
  logic [1:0][4:0]                            park_write_position;
  logic [63:0]                                park_write_data;
  logic [1:0]                                 park_read_valid;
  logic [1:0][1:0]                            park_read_slot;
  logic [1:0][4:0]                            park_read_position;
  logic [1:0][1:0]                            park_read_magnitude;
  logic                                       park_stage_clock;
  logic                                       park_data_clock;
  logic [63:0]                                park_read_data;

  // park requests, translated from entries to positions
  sse_clock_gate u_park_stage_gate (
    .clk(clk),
    .enable((|park_wr_en) | (|park_rd_en) | (|park_write_valid) | (|park_read_valid) | reset),
    .test_enable(test_enable),
    .gated_clock(park_stage_clock)
  );

  always_ff @(posedge park_stage_clock) begin
    if (reset) begin
      park_write_valid <= '0;
      park_read_valid <= '0;
    end else begin
      park_write_valid <= park_wr_en;
      park_read_valid <= park_rd_en;
    end
  end

  always_ff @(posedge park_stage_clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      park_write_slot[lane] <= park_wr_addr[lane][PARK_ADDR_W-1 -: 2];
      park_write_position[lane] <= to_position(park_wr_addr[lane][4:0], tile_id);
      park_read_slot[lane] <= park_rd_addr[lane][PARK_ADDR_W-1 -: 2];
      park_read_position[lane] <= to_position(park_rd_addr[lane][4:0], tile_id);
      park_read_magnitude[lane] <= {park_rd_addr[lane][4:0] == 5'd17 || park_rd_addr[lane][4:0] == 5'd18,
                                    park_rd_addr[lane][4:0] == 5'd18};
    end
    park_write_data <= park_wr_data;
  end

  // the slot of the cell being solved, and its writes from engines 0 and 1
  logic [CELLS_PER_TILE-1:0][31:0] solve_entry_view;
  logic [CELLS_PER_TILE-1:0]       solve_hit;
  logic [CELLS_PER_TILE-1:0][31:0] solve_value;

  always_comb begin
    for (int position = 0; position < CELLS_PER_TILE; position++) begin
      solve_entry_view[position] = slot_entry[solve_slot][position];
      solve_hit[position] = 1'b0;
      solve_value[position] = write_entry[0];
      for (int engine = 0; engine < 2; engine++) begin
        if (write_valid[engine] && write_tag[engine][15]) begin
          if (write_tag[engine][7] && write_tag[engine][4:0] == 5'(position)) begin
            solve_hit[position] = 1'b1;
            solve_value[position] = write_entry[engine];
          end
          if (write_tag[engine][13] && write_tag[engine][12:8] == 5'(position)) begin
            solve_hit[position] = 1'b1;
            solve_value[position] = write_second[engine];
          end
        end
      end
    end
    for (int port = 0; port < 2; port++) begin
      solve_read_data[port] = solve_entry_view[0];
      send_data[port] = solve_entry_view[0];
      for (int position = 1; position < CELLS_PER_TILE; position++) begin
        if (solve_read_position[port] == 5'(position)) begin
          solve_read_data[port] = solve_entry_view[position];
        end
        if (send_position[port] == 5'(position)) begin
          send_data[port] = solve_entry_view[position];
        end
      end
    end
  end

  // slot registers, one clock gate an entry of a slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar position = 0; position < CELLS_PER_TILE; position++) begin : g_entry
      localparam int ENGINE = position_engine(position, ENGINES);

      logic engine_hit;
      logic solve_write;
      logic [1:0] park_hit;
      logic entry_clock;
      logic [31:0] value;

      assign engine_hit = write_valid[ENGINE]
                       && !write_tag[ENGINE][15]
                       && write_tag[ENGINE][6:5] == 2'(slot)
                       && write_tag[ENGINE][4:0] == 5'(position);

      assign solve_write = solve_hit[position] && solve_slot == 2'(slot);

      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        assign park_hit[lane] = park_write_valid[lane]
                             && park_write_slot[lane] == 2'(slot)
                             && park_write_position[lane] == 5'(position);
      end

      sse_clock_gate u_gate (
        .clk(clk),
        .enable(engine_hit | solve_write | (|park_hit) | reset),
        .test_enable(test_enable),
        .gated_clock(entry_clock)
      );

      // an engine write wins over a park write in the same cycle
      always_ff @(posedge entry_clock) begin
        if (engine_hit) begin
          value <= write_entry[ENGINE];
        end else if (solve_write) begin
          value <= solve_value[position];
        end else if (park_hit[0]) begin
          value <= park_write_data[31:0];
        end else begin
          value <= park_write_data[63:32];
        end
      end

      assign slot_entry[slot][position] = value;
    end
  end

  // Engine reads, from the positions that the engine runs. The op in its
  // read cycle was issued ENGINE_FACTOR_DELAY - 1 cycles before.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_read
    logic [31:0] selected;
    logic        read_clock;
    logic        solve_port_valid;

    if (engine < 2) begin : g_solve
      assign solve_port_valid = solve_entry_valid[engine];
    end else begin : g_qr_only
      assign solve_port_valid = 1'b0;
    end

    always_comb begin
      selected = '0;
      for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
        if (engine * FRAME_CYCLES + cycle < CELLS_PER_TILE
            && phase[(cycle + ENGINE_FACTOR_DELAY - 1 + ISSUE_BASE) % FRAME_CYCLES]) begin
          selected = slot_entry[read_slot[engine]][engine * FRAME_CYCLES + cycle];
        end
      end
    end

    sse_clock_gate u_gate (
      .clk(clk),
      .enable(read_valid[engine] | solve_port_valid | reset),
      .test_enable(test_enable),
      .gated_clock(read_clock)
    );

    logic [31:0] entry_q;

    always_ff @(posedge read_clock) begin
      if (solve_port_valid) begin
        entry_q <= solve_entry[engine < 2 ? engine : 0];
      end else begin
        entry_q <= selected;
      end
    end

    assign read_entry[engine] = entry_q;
  end

  // park reads
  sse_clock_gate u_park_data_gate (
    .clk(clk),
    .enable((|park_read_valid) | reset),
    .test_enable(test_enable),
    .gated_clock(park_data_clock)
  );

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      park_read_data[32*lane +: 32] = slot_entry[park_read_slot[lane]][0];
      for (int position = 1; position < CELLS_PER_TILE; position++) begin
        if (park_read_position[lane] == 5'(position)) begin
          park_read_data[32*lane +: 32] = slot_entry[park_read_slot[lane]][position];
        end
      end
      if (park_read_magnitude[lane][1]) begin
        park_read_data[32*lane +: 32] = {{(32-DATA_W){1'b0}}, magnitude[park_read_magnitude[lane][0]]};
      end
    end
  end

  always_ff @(posedge park_data_clock) begin
    park_rd_data <= park_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      park_rd_valid <= 1'b0;
    end else begin
      park_rd_valid <= |park_read_valid;
    end
  end

endmodule
