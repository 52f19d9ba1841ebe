module sse_engines_tile_probe #(
  parameter int ENGINES = 2,
  parameter int TAG_W = 16,
  parameter logic [1:0] MODE_QR = 2'd1
) (
  input logic                          clk,
  input logic [2:0]                    tile_id_q,
  input logic                          frame_q,
  input logic [1:0]                    mode_q,
  input logic                          snap_valid_q,
  input logic [1:0]                    snap_slot_q,
  input logic [63:0]                   snap_data_q,
  input logic [ENGINES-1:0]            out_valid,
  input logic [ENGINES-1:0][TAG_W-1:0] out_tag,
  input logic [ENGINES-1:0][31:0]      out_entry
);

  timeunit 1ps;
  timeprecision 1ps;

  string folder;
  integer trace = 0;

  initial begin
    if ($value$plusargs("engines_trace=%s", folder)) begin
      trace = $fopen($sformatf("%s/%m.trace", folder), "w");
    end
  end

  // snapshots at the tile port register, and qr writes (tag bit 15 marks the solve)
  always @(posedge clk) begin
    if (trace != 0) begin
      if (frame_q && snap_valid_q && mode_q == MODE_QR) begin
        $fwrite(trace, "snap %0d %0d %0d %016h\n", $time, tile_id_q, snap_slot_q, snap_data_q);
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (out_valid[engine] && !out_tag[engine][TAG_W-1]) begin
          $fwrite(trace, "write %0d %0d %0d %0d %08h\n", $time, tile_id_q, out_tag[engine][6:5],
                  out_tag[engine][4:0], out_entry[engine]);
        end
      end
    end
  end

endmodule

module sse_engines_sched_probe
  import sse_pkg::*;
  import sse_timing_pkg::*;
#(
  parameter logic [1:0] MODE_QR = 2'd1
) (
  input logic        clk,
  input logic        ctl_frame,
  input logic [1:0]  ctl_mode,
  input logic        ctl_snap_valid,
  input logic [4:0]  ctl_snap_cell,
  input logic [1:0]  ctl_snap_slot,
  input logic        rows_command_valid,
  input logic [31:0] rows_command
);

  timeunit 1ps;
  timeprecision 1ps;

  string folder;
  integer trace = 0;
  int edges = 0;
  longint last_edge;

  // the package's timing, with the factor column of each position
  initial begin
    if ($value$plusargs("engines_trace=%s", folder)) begin
      trace = $fopen({folder, "/sched.trace"}, "w");
      $fwrite(trace, "timing %0d %0d %0d %0d\n", TILE_ENGINES, FRAME, ROW_PERIOD, TILES);
      $fwrite(trace, "window %0d %0d %0d %0d %0d\n", move_spare(PART_ROW, TILE_ENGINES),
              move_spare(PART_BOUNDARY, TILE_ENGINES), move_spare(PART_INTERNAL, TILE_ENGINES),
              MOVE_PORT_CYCLES, cell_change_cycles(TILE_ENGINES));
      for (int tile = 0; tile < TILES; tile++) begin
        for (int position = 0; position < CELLS_PER_TILE; position++) begin
          automatic int entry = position_entry(tile, position);
          $fwrite(trace, "position %0d %0d %0d %0d %0d %0d %0d\n", tile, position,
                  position_row(tile, position), (entry <= tile) ? tile : CHANNELS - 1 - tile,
                  position_boundary(position), entry_read_cycle(tile, entry, TILE_ENGINES),
                  entry_write_cycle(tile, entry, TILE_ENGINES));
        end
      end
    end
  end

  // clk edge and period, then snapshots and row commands as they leave the scheduler
  always @(posedge clk) begin
    if (trace != 0) begin
      if (edges == 1) begin
        $fwrite(trace, "clock %0d %0d\n", last_edge, $time - last_edge);
      end
      edges <= edges + 1;
      last_edge <= $time;
      if (ctl_frame && ctl_snap_valid && ctl_mode == MODE_QR) begin
        $fwrite(trace, "snapshot %0d %0d %0d\n", $time, ctl_snap_cell, ctl_snap_slot);
      end
      if (rows_command_valid) begin
        $fwrite(trace, "move %0d %0d %0d %0d %0d\n", $time, rows_command[18:15], rows_command[13:9],
                rows_command[1:0], rows_command[8]);
      end
    end
  end

endmodule

bind sse_tile sse_engines_tile_probe #(
  .ENGINES(ENGINES),
  .TAG_W(TAG_W),
  .MODE_QR(MODE_QR)
) u_engines_probe (.*);

bind sse_sched sse_engines_sched_probe #(.MODE_QR(MODE_QR)) u_engines_probe (.*);
