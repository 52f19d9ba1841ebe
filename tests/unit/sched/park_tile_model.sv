module park_tile_model
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                        clk,
  input  logic                        ctl_frame,
  input  logic                        ctl_snap_valid,
  input  logic [1:0]                  ctl_snap_slot,
  input  int                          range_cell,
  input  int                          dwell,
  input  logic [1:0]                  park_wr_en,
  input  logic [1:0][PARK_ADDR_W-1:0] park_wr_addr,
  input  logic [63:0]                 park_wr_data,
  input  logic [1:0]                  park_rd_en,
  input  logic [1:0][PARK_ADDR_W-1:0] park_rd_addr,
  output logic [63:0]                 park_rd_data,
  output int                          errors,
  output int                          checks
);

  localparam int WHEEL = 2048;
  localparam int PER = 48;

  logic [31:0] slots [4][CELLS_PER_TILE];
  int read_cycle [CELLS_PER_TILE];
  int write_cycle [CELLS_PER_TILE];
  int counts [RANGE_CELLS];
  int last_dwell;
  int now;
  logic loud;
  logic quiet;

  int          pending [WHEEL];
  logic        is_write [WHEEL][PER];
  int          at_slot [WHEEL][PER];
  int          at_entry [WHEEL][PER];
  logic [31:0] value [WHEEL][PER];

  logic [1:0]              park_write_en [WHEEL];
  logic [1:0][PARK_ADDR_W-1:0] park_write_addr [WHEEL];
  logic [63:0]             park_write_data [WHEEL];
  logic [1:0]              park_read_en [WHEEL];
  logic [1:0][PARK_ADDR_W-1:0] park_read_addr [WHEEL];
  logic [63:0]             park_read_value [WHEEL];
  logic                    park_read_ready [WHEEL];

  function automatic logic [19:0] magnitude(input logic [31:0] entry);
    return 20'(entry[14:0]) + 20'(entry[30:16]);
  endfunction

  // +quiet: R(0,0) and R(15,15) are 1, and odd cells add -1 in R(0,15), so the norm exponent is -13
  // in even cells and -12 in odd ones
  function automatic logic [31:0] quiet_entry(input int range_cell, input int tile, input int entry);
    if (tile == 0 && (entry == 0 || entry == 16)) begin
      return 32'd1;
    end
    if (tile == 0 && entry == 1 && range_cell % 2 == 1) begin
      return {16'hffff, 16'd0};
    end
    return '0;
  endfunction

  // the value an entry holds after a given number of snapshots of a cell;
  // +loud sets bit 14 of both parts, so the norm exponent of a solve reaches 5
  function automatic logic [31:0] entry_value(input int range_cell, input int count, input int entry);
    if (count == 0) begin
      return '0;
    end
    if (quiet) begin
      return quiet_entry(range_cell, TILE, entry);
    end
    if (loud) begin
      return {2'b01, 9'(count), 5'(range_cell), 2'b01, 3'(TILE), 5'(entry), 6'h1a};
    end
    return {1'b0, 10'(count), 5'(range_cell), 1'b0, 3'(TILE), 5'(entry), 7'h5a};
  endfunction

  // entries 17 and 18 answer with a stand-in magnitude of the slot's two diagonals
  function automatic logic [31:0] read_slot(input logic [PARK_ADDR_W-1:0] address);
    if (address[4:0] == 5'(CELLS_PER_TILE)) begin
      return {12'd0, magnitude(slots[address[6:5]][TILE])};
    end
    if (address[4:0] == 5'(CELLS_PER_TILE + 1)) begin
      return {12'd0, magnitude(slots[address[6:5]][CELLS_PER_TILE - 1])};
    end
    return slots[address[6:5]][address[4:0]];
  endfunction

  initial begin
    loud = $test$plusargs("loud");
    quiet = $test$plusargs("quiet");
    for (int entry = 0; entry < CELLS_PER_TILE; entry++) begin
      read_cycle[entry] = entry_read_cycle(TILE, entry, TILE_ENGINES);
      write_cycle[entry] = entry_write_cycle(TILE, entry, TILE_ENGINES);
    end
    for (int index = 0; index < WHEEL; index++) begin
      pending[index] = 0;
      park_write_en[index] = '0;
      park_read_en[index] = '0;
      park_read_ready[index] = 1'b0;
    end
    for (int index = 0; index < RANGE_CELLS; index++) begin
      counts[index] = 0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int entry = 0; entry < CELLS_PER_TILE; entry++) begin
        slots[slot][entry] = 32'hdead_beef;
      end
    end
    last_dwell = -1;
    now = 0;
    errors = 0;
    checks = 0;
    park_rd_data = '0;
  end

  task automatic schedule(input int cycle, input logic write, input int slot, input int entry,
                          input logic [31:0] data);
    int index;
    index = cycle % WHEEL;
    if (pending[index] >= PER) begin
      $display("TILE %0d: event wheel full", TILE);
      $fatal(1);
    end
    is_write[index][pending[index]] = write;
    at_slot[index][pending[index]] = slot;
    at_entry[index][pending[index]] = entry;
    value[index][pending[index]] = data;
    pending[index] = pending[index] + 1;
  endtask

  always @(posedge clk) begin
    int index;
    int count;
    int slot;
    index = now % WHEEL;

    // samples of this cycle
    for (int event_index = 0; event_index < pending[index]; event_index++) begin
      if (!is_write[index][event_index]) begin
        checks = checks + 1;
        if (slots[at_slot[index][event_index]][at_entry[index][event_index]] !== value[index][event_index]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("TILE %0d cycle %0d: slot %0d entry %0d holds %h, engine expects %h", TILE, now,
                     at_slot[index][event_index], at_entry[index][event_index],
                     slots[at_slot[index][event_index]][at_entry[index][event_index]],
                     value[index][event_index]);
          end
        end
      end
    end
    if (park_read_en[(now + WHEEL - 2) % WHEEL] != 2'b00) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (park_read_en[(now + WHEEL - 2) % WHEEL][lane]) begin
          park_read_value[(now + 1) % WHEEL][32 * lane +: 32] =
            read_slot(park_read_addr[(now + WHEEL - 2) % WHEEL][lane]);
        end else begin
          park_read_value[(now + 1) % WHEEL][32 * lane +: 32] = park_rd_data[32 * lane +: 32];
        end
      end
      park_read_ready[(now + 1) % WHEEL] = 1'b1;
      park_read_en[(now + WHEEL - 2) % WHEEL] = '0;
    end
    if (park_read_ready[now % WHEEL]) begin
      park_rd_data <= park_read_value[now % WHEEL];
      park_read_ready[now % WHEEL] = 1'b0;
    end

    // updates at the end of this cycle: park writes lose to engine writes
    for (int lane = 0; lane < 2; lane++) begin
      if (park_write_en[(now + WHEEL - 2) % WHEEL][lane]) begin
        slots[park_write_addr[(now + WHEEL - 2) % WHEEL][lane][6:5]][park_write_addr[(now + WHEEL - 2) % WHEEL][lane][4:0]] =
          park_write_data[(now + WHEEL - 2) % WHEEL][32 * lane +: 32];
      end
    end
    park_write_en[(now + WHEEL - 2) % WHEEL] = '0;
    for (int event_index = 0; event_index < pending[index]; event_index++) begin
      if (is_write[index][event_index]) begin
        slots[at_slot[index][event_index]][at_entry[index][event_index]] = value[index][event_index];
      end
    end
    pending[index] = 0;

    // requests at the port in this cycle
    if (park_wr_en != 2'b00) begin
      park_write_en[index] = park_wr_en;
      park_write_addr[index] = park_wr_addr;
      park_write_data[index] = park_wr_data;
    end
    if (park_rd_en != 2'b00) begin
      park_read_en[index] = park_rd_en;
      park_read_addr[index] = park_rd_addr;
    end
    if (ctl_frame && ctl_snap_valid) begin
      if (dwell != last_dwell) begin
        for (int cell_index = 0; cell_index < RANGE_CELLS; cell_index++) begin
          counts[cell_index] = 0;
        end
        last_dwell = dwell;
      end
      count = counts[range_cell];
      counts[range_cell] = count + 1;
      slot = ctl_snap_slot;
      for (int entry = 0; entry < CELLS_PER_TILE; entry++) begin
        schedule(now + read_cycle[entry], 1'b0, slot, entry, entry_value(range_cell, count, entry));
        schedule(now + write_cycle[entry], 1'b1, slot, entry, entry_value(range_cell, count + 1, entry));
      end
    end
    now = now + 1;
  end

endmodule
