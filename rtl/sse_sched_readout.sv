module sse_sched_readout
  import sse_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   start,
  input  logic [4:0]             range_cell,
  input  logic [31:0]            status,
  output logic                   done,

  output logic                   command_valid,
  output logic [31:0]            command,
  input  logic [TILES-1:0]       park_result_valid,
  input  logic [TILES-1:0][63:0] park_result,

  input  logic                   vector_pending,
  input  logic [3:0]             fifo_count,
  output logic                   push,
  output logic [63:0]            push_data,
  output logic                   push_last
);

  localparam logic [2:0] OP_READ = 3'd2;
  localparam int WORDS = CELLS_PER_TILE * TILES / 2;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    ENTRIES,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  row;
  logic [3:0]  column;
  logic        second;
  logic        last_entry;
  logic [2:0]  tile;
  logic [4:0]  entry;
  logic [3:0]  in_flight;
  logic        may_issue;
  logic        issue;

  logic        returned_valid;
  logic [31:0] returned;
  logic        low_valid;
  logic [31:0] low;
  logic [6:0]  words_out;
  logic        word_push;

  // entry (row, column) of R sits in tile min(column, 15 - column)
  always_comb begin
    if (column < 4'(TILES)) begin
      tile = 3'(column);
      entry = 5'(row);
    end else begin
      tile = 3'(4'(CHANNELS - 1) - column);
      entry = 5'(row) + 5'(CHANNELS) - 5'(column);
    end
  end

  assign last_entry = (row == 4'd15);
  assign may_issue = ({1'b0, fifo_count} + {1'b0, in_flight}) < 5'(FIFO_DEPTH - 1);
  assign issue = (state == ENTRIES) & (second | may_issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (!vector_pending && fifo_count < 4'(FIFO_DEPTH)) begin
            state <= ENTRIES;
          end
        end
        ENTRIES: begin
          if (issue && last_entry) begin
            state <= FINISH;
          end
        end
        default: begin
          if (words_out == 7'(WORDS) && !returned_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign done = (state == FINISH) & (words_out == 7'(WORDS)) & ~returned_valid;

  // walk the upper triangle row by row, two entries to a word
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      row <= '0;
      column <= '0;
      second <= 1'b0;
    end else if (issue) begin
      second <= ~second;
      if (column == 4'd15) begin
        row <= row + 4'd1;
        column <= row + 4'd1;
      end else begin
        column <= column + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      command <= {OP_READ, 16'd0, tile, range_cell, entry};
    end
  end

  // entries come back in order
  always_ff @(posedge clk) begin
    if (reset) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= |park_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned <= '0;
    for (int index = 0; index < TILES; index++) begin
      if (park_result_valid[index]) begin
        returned <= park_result[index][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      low_valid <= 1'b0;
    end else if (returned_valid) begin
      low_valid <= ~low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (returned_valid && !low_valid) begin
      low <= returned;
    end
  end

  assign word_push = returned_valid & low_valid;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      words_out <= '0;
    end else if (word_push) begin
      words_out <= words_out + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {3'b000, issue & second} - {3'b000, word_push};
    end
  end

  // header first, then the words of R
  always_comb begin
    push = 1'b0;
    push_data = {returned, low};
    push_last = (words_out == 7'(WORDS - 1));
    if (state == HEADER && !vector_pending && fifo_count < 4'(FIFO_DEPTH)) begin
      push = 1'b1;
      push_data = {status, 27'd0, range_cell};
      push_last = 1'b0;
    end else if (word_push) begin
      push = 1'b1;
    end
  end

endmodule
