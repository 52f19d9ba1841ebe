module sse_vstore_rotate
  import sse_pkg::*;
#(
  parameter int PAIRS = CHANNELS - 1
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,
  input  logic                        write_phase,

  input  logic                        read_grant,
  input  logic                        read_first,
  input  logic                        read_half,
  input  logic                        read_odd,
  input  logic [2:0]                  read_row,
  input  logic [2:0]                  read_word,
  input  logic [63:0]                 read_data0,
  input  logic [63:0]                 read_data1,
  input  logic [PAIRS-1:0][DIR_W-1:0] direction,

  output logic                        write_valid,
  output logic [6:0]                  write_address,
  output logic [63:0]                 write_data0,
  output logic [63:0]                 write_data1,
  output logic                        step_written,
  output logic                        saturation,
  output logic                        active
);

  localparam int TAG_W = 9;
  localparam int DELAY = 10;
  localparam int HOLD = 31;
  localparam logic [2:0] J_ROTATE = 3'd2;
  localparam logic [15:0] ONE = 16'd16384;

  typedef struct packed {
    logic       first;
    logic       half;
    logic       odd;
    logic [2:0] row;
    logic [2:0] word;
    logic [3:0] pair;
  } read_info_t;

  logic       data_clock;
  logic [4:0] hold;

  // the gated group runs from a grant until its last write has gone out
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= '0;
    end else if (read_grant) begin
      hold <= 5'(HOLD);
    end else if (hold != '0) begin
      hold <= hold - 5'd1;
    end
  end

  assign active = hold != '0;

  sse_clock_gate u_gate (
    .clk(clk),
    .enable(read_grant | active | reset),
    .test_enable(test_enable),
    .gated_clock(data_clock)
  );

  // read tags until the data returns
  read_info_t info [1:3];
  logic [3:1] info_valid;
  logic [3:0] read_pair;

  assign read_pair = read_odd ? {read_word, 1'b0} - 4'd1 : {read_word, 1'b0};

  always_ff @(posedge data_clock) begin
    if (reset) begin
      info_valid <= '0;
    end else begin
      info_valid <= {info_valid[2:1], read_grant};
    end
  end

  always_ff @(posedge data_clock) begin
    info[1] <= '{read_first, read_half, read_odd, read_row, read_word, read_pair};
    info[2] <= info[1];
    info[3] <= info[2];
  end

  // words of the step, or the identity in the first step of a solve
  logic [63:0] word0;
  logic [63:0] word1;
  logic [3:0]  row0;
  logic [3:0]  row1;

  assign row0 = {1'b0, info[3].row};
  assign row1 = {1'b1, info[3].row};

  function automatic logic [63:0] identity(input logic [3:0] row, input logic [2:0] word);
    if (row[3:1] != word) begin
      return '0;
    end
    if (row[0]) begin
      return {16'd0, ONE, 32'd0};
    end
    return {48'd0, ONE};
  endfunction

  assign word0 = info[3].first ? identity(row0, info[3].word) : read_data0;
  assign word1 = info[3].first ? identity(row1, info[3].word) : read_data1;

  // entry pairs, within a word in even steps and across neighbouring words in odd steps
  logic [1:0][31:0] pair_first;
  logic [1:0][31:0] pair_second;
  logic [1:0][31:0] previous_high;
  logic [1:0][1:0][31:0] edge_low;
  logic [1:0][1:0][31:0] edge_high;
  logic [3:0]       pair_index;
  logic [7:0]       pair_tag;
  logic             pair_fresh;
  logic             pair_late;
  logic             pair_load;

  assign pair_load = info_valid[3] && !(info[3].odd && info[3].word == 3'd0);

  always_ff @(posedge data_clock) begin
    if (reset) begin
      pair_fresh <= 1'b0;
      pair_late <= 1'b0;
    end else begin
      pair_fresh <= pair_load;
      pair_late <= pair_fresh;
    end
  end

  always_ff @(posedge data_clock) begin
    if (pair_load) begin
      pair_first[0] <= info[3].odd ? previous_high[0] : word0[31:0];
      pair_first[1] <= info[3].odd ? previous_high[1] : word1[31:0];
      pair_second[0] <= info[3].odd ? word0[31:0] : word0[63:32];
      pair_second[1] <= info[3].odd ? word1[31:0] : word1[63:32];
      pair_index <= info[3].pair;
      pair_tag <= {info[3].half, info[3].odd, info[3].row, info[3].word};
    end
  end

  // Odd steps leave columns 0 and 15 as they are. Two rows can be between
  // read and write at once, so those entries are kept by row parity.
  always_ff @(posedge data_clock) begin
    if (info_valid[3] && info[3].odd) begin
      previous_high[0] <= word0[63:32];
      previous_high[1] <= word1[63:32];
      if (info[3].word == 3'd0) begin
        edge_low[0][info[3].row[0]] <= word0[31:0];
        edge_low[1][info[3].row[0]] <= word1[31:0];
      end
      if (info[3].word == 3'd7) begin
        edge_high[0][info[3].row[0]] <= word0[63:32];
        edge_high[1][info[3].row[0]] <= word1[63:32];
      end
    end
  end

  // issue, macro 0 in the first cycle after the load and macro 1 in the second
  logic             issue_valid;
  logic             issue_macro;
  logic [31:0]      issue_first;
  logic [31:0]      issue_second;
  logic [39:0]      issue_x;
  logic [31:0]      delay [DELAY];

  // pair index 15 never occurs, and it reads zero to keep the mux defined
  logic [PAIRS:0][DIR_W-1:0] issue_direction;

  assign issue_direction = {DIR_W'(0), direction};
  assign issue_valid = pair_fresh | pair_late;
  assign issue_macro = pair_late;
  assign issue_first = pair_late ? pair_first[1] : pair_first[0];
  assign issue_second = pair_late ? pair_second[1] : pair_second[0];
  assign issue_x = {{2{issue_second[31]}}, issue_second[31:16], 2'b00,
                    {2{issue_second[15]}}, issue_second[15:0], 2'b00};

  // the engine takes the first entry ten cycles after the issue
  always_ff @(posedge data_clock) begin
    delay[0] <= issue_first;
    for (int stage = 1; stage < DELAY; stage++) begin
      delay[stage] <= delay[stage-1];
    end
  end

  logic             out_valid;
  logic [TAG_W-1:0] out_tag;
  logic [31:0]      out_entry;
  logic [31:0]      out_x_entry;
  logic             out_sat;

  sse_engine #(
    .VECTORING(0),
    .TAG_W(TAG_W)
  ) u_engine (
    .clk(data_clock),
    .reset(reset),
    .in_valid(issue_valid),
    .in_op(J_ROTATE),
    .in_tag({issue_macro, pair_tag}),
    .in_x(issue_x),
    .in_dir(issue_direction[pair_index]),
    .in_aux('0),
    .in_entry(delay[DELAY-1]),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_entry(out_entry),
    .out_x(),
    .out_x_entry(out_x_entry),
    .out_sat(out_sat),
    .dir_valid(),
    .dir_tag(),
    .dir_word(),
    .angle_valid(),
    .angle_tag(),
    .angle_word()
  );

  always_ff @(posedge data_clock) begin
    if (reset) begin
      saturation <= 1'b0;
    end else begin
      saturation <= out_valid & out_sat;
    end
  end

  // macro 0 results wait one cycle for macro 1
  logic [31:0] early_entry;
  logic [31:0] early_x_entry;

  always_ff @(posedge data_clock) begin
    if (out_valid && !out_tag[TAG_W-1]) begin
      early_entry <= out_entry;
      early_x_entry <= out_x_entry;
    end
  end

  // Write words are formed at the end of a write cycle and written in the next
  // one. Even steps wait one more slot, so that their first write never meets
  // the last word of an odd step.
  logic        result_pair;
  logic        result_odd;
  logic        result_half;
  logic [2:0]  result_row;
  logic [2:0]  result_word;
  logic [1:0][31:0] result_entry;
  logic [1:0][31:0] result_x_entry;
  logic [1:0][31:0] held;
  logic        odd_load;
  logic        even_load;
  logic        last_mark;
  logic        last_load;
  logic        even_fresh;
  logic        even_second;
  logic        last_half;
  logic [2:0]  last_row;
  logic        odd_valid;
  logic [6:0]  odd_address;
  logic [1:0][63:0] odd_data;
  logic [6:0]  even_address;
  logic [1:0][63:0] even_data;
  logic        later_valid;
  logic [6:0]  later_address;
  logic [1:0][63:0] later_data;

  assign result_pair = out_valid && out_tag[TAG_W-1];
  assign result_half = out_tag[7];
  assign result_odd = out_tag[6];
  assign result_row = out_tag[5:3];
  assign result_word = out_tag[2:0];
  assign result_entry = {out_entry, early_entry};
  assign result_x_entry = {out_x_entry, early_x_entry};
  assign odd_load = result_pair && result_odd;
  assign even_load = result_pair && !result_odd;

  // Macro 1 results come only in write cycles, so only the valid flags
  // follow the phase.
  always_ff @(posedge data_clock) begin
    if (reset) begin
      last_mark <= 1'b0;
      last_load <= 1'b0;
      even_fresh <= 1'b0;
      even_second <= 1'b0;
    end else begin
      last_mark <= odd_load && result_word == 3'd7;
      last_load <= last_mark;
      even_fresh <= even_load;
      even_second <= even_fresh;
    end
  end

  always_ff @(posedge data_clock) begin
    if (reset) begin
      odd_valid <= 1'b0;
      later_valid <= 1'b0;
    end else if (write_phase) begin
      odd_valid <= odd_load || last_load;
      later_valid <= even_second;
    end
  end

  // odd steps write word n - 1 after the op of word n
  always_ff @(posedge data_clock) begin
    if (odd_load) begin
      odd_address <= {result_half, result_row, result_word - 3'd1};
      for (int macro = 0; macro < 2; macro++) begin
        odd_data[macro] <= {result_entry[macro],
                            result_word == 3'd1 ? edge_low[macro][result_row[0]] : held[macro]};
        held[macro] <= result_x_entry[macro];
      end
      last_half <= result_half;
      last_row <= result_row;
    end else if (last_load) begin
      odd_address <= {last_half, last_row, 3'd7};
      for (int macro = 0; macro < 2; macro++) begin
        odd_data[macro] <= {edge_high[macro][last_row[0]], held[macro]};
      end
    end
  end

  // even steps
  always_ff @(posedge data_clock) begin
    if (even_load) begin
      even_address <= {result_half, result_row, result_word};
      for (int macro = 0; macro < 2; macro++) begin
        even_data[macro] <= {result_x_entry[macro], result_entry[macro]};
      end
    end
  end

  always_ff @(posedge data_clock) begin
    if (even_second) begin
      later_address <= even_address;
      later_data <= even_data;
    end
  end

  assign write_valid = odd_valid | later_valid;
  assign write_address = odd_valid ? odd_address : later_address;
  assign write_data0 = odd_valid ? odd_data[0] : later_data[0];
  assign write_data1 = odd_valid ? odd_data[1] : later_data[1];
  assign step_written = write_phase && write_valid && write_address[5:0] == 6'd63;

endmodule
