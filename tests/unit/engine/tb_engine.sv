module tb_engine;

  localparam int LINE_W = 336;
  localparam int MAX_VECTORS = 1 << 16;
  localparam int TAG_W = 12;
  localparam int RING = 64;
  localparam int ENTRY_CYCLE = 10;
  localparam int ANGLE_LATENCY = 11;
  localparam int DIR_LATENCY = 19;
  localparam int OUT_LATENCY = 20;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = !clk;

  // vector file with a count, then one line a vector
  logic [LINE_W-1:0] vectors [0:MAX_VECTORS];
  string path;
  int count;

  function automatic logic [3:0] field_op(input logic [LINE_W-1:0] line);
    return line[335:332];
  endfunction

  function automatic logic [39:0] field_x(input logic [LINE_W-1:0] line);
    return line[331:292];
  endfunction

  function automatic logic [32:0] field_dir(input logic [LINE_W-1:0] line);
    return line[288:256];
  endfunction

  function automatic logic [39:0] field_aux(input logic [LINE_W-1:0] line);
    return line[255:216];
  endfunction

  function automatic logic [31:0] field_entry(input logic [LINE_W-1:0] line);
    return line[215:184];
  endfunction

  function automatic logic [31:0] field_out_entry(input logic [LINE_W-1:0] line);
    return line[183:152];
  endfunction

  function automatic logic [39:0] field_out_x(input logic [LINE_W-1:0] line);
    return line[151:112];
  endfunction

  function automatic logic [31:0] field_out_x_entry(input logic [LINE_W-1:0] line);
    return line[111:80];
  endfunction

  function automatic logic field_sat(input logic [LINE_W-1:0] line);
    return line[76];
  endfunction

  function automatic logic [32:0] field_dir_word(input logic [LINE_W-1:0] line);
    return line[72:40];
  endfunction

  function automatic logic [39:0] field_angle_word(input logic [LINE_W-1:0] line);
    return line[39:0];
  endfunction

  function automatic logic rotation_only(input logic [3:0] op);
    return op == 4'd1 || op == 4'd2;
  endfunction

  // stimulus
  logic             in_valid;
  logic [2:0]       in_op;
  logic [TAG_W-1:0] in_tag;
  logic [39:0]      in_x;
  logic [32:0]      in_dir;
  logic [39:0]      in_aux;
  logic [31:0]      in_entry;

  // both engines get the same ops, the rotation engine only ops 1 and 2
  logic             vector_out_valid;
  logic [TAG_W-1:0] vector_out_tag;
  logic [31:0]      vector_out_entry;
  logic [39:0]      vector_out_x;
  logic [31:0]      vector_out_x_entry;
  logic             vector_out_sat;
  logic             vector_dir_valid;
  logic [TAG_W-1:0] vector_dir_tag;
  logic [32:0]      vector_dir_word;
  logic             vector_angle_valid;
  logic [TAG_W-1:0] vector_angle_tag;
  logic [39:0]      vector_angle_word;

  logic             rotation_out_valid;
  logic [TAG_W-1:0] rotation_out_tag;
  logic [31:0]      rotation_out_entry;
  logic [39:0]      rotation_out_x;
  logic [31:0]      rotation_out_x_entry;
  logic             rotation_out_sat;
  logic             rotation_dir_valid;
  logic [TAG_W-1:0] rotation_dir_tag;
  logic [32:0]      rotation_dir_word;
  logic             rotation_angle_valid;
  logic [TAG_W-1:0] rotation_angle_tag;
  logic [39:0]      rotation_angle_word;

  sse_engine #(.VECTORING(1), .TAG_W(TAG_W)) dut_vector (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_op(in_op),
    .in_tag(in_tag),
    .in_x(in_x),
    .in_dir(in_dir),
    .in_aux(in_aux),
    .in_entry(in_entry),
    .out_valid(vector_out_valid),
    .out_tag(vector_out_tag),
    .out_entry(vector_out_entry),
    .out_x(vector_out_x),
    .out_x_entry(vector_out_x_entry),
    .out_sat(vector_out_sat),
    .dir_valid(vector_dir_valid),
    .dir_tag(vector_dir_tag),
    .dir_word(vector_dir_word),
    .angle_valid(vector_angle_valid),
    .angle_tag(vector_angle_tag),
    .angle_word(vector_angle_word)
  );

  sse_engine #(.VECTORING(0), .TAG_W(TAG_W)) dut_rotation (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid && rotation_only({1'b0, in_op})),
    .in_op(in_op),
    .in_tag(in_tag),
    .in_x(in_x),
    .in_dir(in_dir),
    .in_aux('0),
    .in_entry(in_entry),
    .out_valid(rotation_out_valid),
    .out_tag(rotation_out_tag),
    .out_entry(rotation_out_entry),
    .out_x(rotation_out_x),
    .out_x_entry(rotation_out_x_entry),
    .out_sat(rotation_out_sat),
    .dir_valid(rotation_dir_valid),
    .dir_tag(rotation_dir_tag),
    .dir_word(rotation_dir_word),
    .angle_valid(rotation_angle_valid),
    .angle_tag(rotation_angle_tag),
    .angle_word(rotation_angle_word)
  );

  // expectations by cycle, a slot holds the vector index or -1
  int out_slot [0:RING-1];
  int dir_slot [0:RING-1];
  int angle_slot [0:RING-1];
  int entry_slot [0:RING-1];
  int rotation_slot [0:RING-1];

  int cycle;
  int reset_cycle;
  logic in_reset;
  int next_vector;
  int passed;
  int failed;
  int checks;

  task automatic fail(input string what, input int index);
    failed++;
    if (failed <= 20) begin
      $display("mismatch: %s, vector %0d, op %0d, cycle %0d", what, index, field_op(vectors[index]), cycle);
    end
  endtask

  task automatic check_out(input int index, input logic valid, input logic [TAG_W-1:0] tag, input logic [31:0] entry_value, input logic [39:0] x_value, input logic [31:0] x_entry_value, input logic sat, input string name);
    logic [LINE_W-1:0] line;
    logic [3:0] op;
    line = vectors[index];
    op = field_op(line);
    checks++;
    if (!valid) begin
      fail({name, " result missing"}, index);
      return;
    end
    if (tag != TAG_W'(index)) begin
      fail({name, " tag"}, index);
      return;
    end
    if (entry_value != field_out_entry(line)) begin
      fail({name, " entry"}, index);
      return;
    end
    if (op == 4'd2 && x_entry_value != field_out_x_entry(line)) begin
      fail({name, " second entry"}, index);
      return;
    end
    if (op == 4'd1 && x_value != field_out_x(line)) begin
      fail({name, " x"}, index);
      return;
    end
    if (sat != field_sat(line)) begin
      fail({name, " saturation"}, index);
      return;
    end
    passed++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/unit/engine/vectors.hex";
    end
    for (int i = 0; i <= MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_VECTORS || vectors[count] === '1 || vectors[count] === 'x) begin
      $fatal(1, "engine unit: cannot read %0d vectors from %s", count, path);
    end
    for (int i = 0; i < count; i++) begin
      vectors[i] = vectors[i + 1];
    end
    $display("engine unit: %0d vectors from %s", count, path);
  end

  initial begin
    for (int i = 0; i < RING; i++) begin
      out_slot[i] = -1;
      dir_slot[i] = -1;
      angle_slot[i] = -1;
      entry_slot[i] = -1;
      rotation_slot[i] = -1;
    end
    cycle = 0;
    reset_cycle = -1;
    in_reset = 1'b0;
    next_vector = 0;
    passed = 0;
    failed = 0;
    checks = 0;
    in_valid = 1'b0;
    in_op = '0;
    in_tag = '0;
    in_x = '0;
    in_dir = '0;
    in_aux = '0;
    in_entry = '0;
  end

  // the edge that starts cycle n checks cycle n - 1 and drives cycle n
  always @(posedge clk) begin
    int index;
    int seen;
    logic [LINE_W-1:0] line;
    logic [3:0] op;

    seen = (cycle + RING - 1) % RING;

    // outputs of the previous cycle
    index = out_slot[seen];
    if (index >= 0) begin
      check_out(index, vector_out_valid, vector_out_tag, vector_out_entry, vector_out_x, vector_out_x_entry, vector_out_sat, "vectoring engine");
    end else if (vector_out_valid) begin
      fail("vectoring engine unexpected result", 0);
    end
    index = rotation_slot[seen];
    if (index >= 0) begin
      check_out(index, rotation_out_valid, rotation_out_tag, rotation_out_entry, rotation_out_x, rotation_out_x_entry, rotation_out_sat, "rotation engine");
    end else if (rotation_out_valid) begin
      fail("rotation engine unexpected result", 0);
    end
    if (rotation_dir_valid || rotation_angle_valid) begin
      fail("rotation engine direction or angle output", 0);
    end
    index = dir_slot[seen];
    if (index >= 0) begin
      checks++;
      if (!vector_dir_valid || vector_dir_tag != TAG_W'(index) || vector_dir_word != field_dir_word(vectors[index])) begin
        fail("direction word", index);
      end else begin
        passed++;
      end
    end else if (vector_dir_valid) begin
      fail("unexpected direction word", 0);
    end
    index = angle_slot[seen];
    if (index >= 0) begin
      checks++;
      if (!vector_angle_valid || vector_angle_tag != TAG_W'(index) || vector_angle_word != field_angle_word(vectors[index])) begin
        fail("angle word", index);
      end else begin
        passed++;
      end
    end else if (vector_angle_valid) begin
      fail("unexpected angle word", 0);
    end
    out_slot[seen] = -1;
    rotation_slot[seen] = -1;
    dir_slot[seen] = -1;
    angle_slot[seen] = -1;

    // one reset of three cycles halfway through drops every op in flight
    if (reset_cycle < 0 && next_vector == count / 2) begin
      reset_cycle = cycle;
      for (int i = 1; i < RING; i++) begin
        out_slot[(cycle + i) % RING] = -1;
        rotation_slot[(cycle + i) % RING] = -1;
        dir_slot[(cycle + i) % RING] = -1;
        angle_slot[(cycle + i) % RING] = -1;
      end
    end
    in_reset = reset_cycle >= 0 && cycle >= reset_cycle && cycle < reset_cycle + 3;
    if (cycle > 4) begin
      reset <= in_reset;
    end

    // factor entry of the op issued ENTRY_CYCLE cycles ago
    index = entry_slot[cycle % RING];
    in_entry <= index >= 0 ? field_entry(vectors[index]) : $urandom();
    entry_slot[cycle % RING] = -1;

    // issue, with random gaps
    if (cycle > 8 && !in_reset && next_vector < count && ($urandom() % 4) != 0) begin
      index = next_vector;
      line = vectors[index];
      op = field_op(line);
      in_valid <= 1'b1;
      in_op <= op[2:0];
      in_tag <= TAG_W'(index);
      in_x <= field_x(line);
      in_dir <= field_dir(line);
      in_aux <= field_aux(line);
      entry_slot[(cycle + ENTRY_CYCLE) % RING] = index;
      if (op <= 4'd2) begin
        out_slot[(cycle + OUT_LATENCY) % RING] = index;
      end
      if (rotation_only(op)) begin
        rotation_slot[(cycle + OUT_LATENCY) % RING] = index;
      end
      if (op == 4'd0 || op >= 4'd6) begin
        dir_slot[(cycle + DIR_LATENCY) % RING] = index;
      end
      if (op >= 4'd3 && op <= 4'd5) begin
        angle_slot[(cycle + ANGLE_LATENCY) % RING] = index;
      end
      next_vector++;
    end else begin
      in_valid <= 1'b0;
      in_op <= 3'($urandom());
      in_x <= 40'({$urandom(), $urandom()});
      in_dir <= 33'({$urandom(), $urandom()});
      in_aux <= 40'({$urandom(), $urandom()});
    end

    cycle++;
    if (next_vector == count && idle()) begin
      report();
    end
    if (cycle > WATCHDOG) begin
      $fatal(1, "engine unit: watchdog at cycle %0d, %0d of %0d vectors issued", cycle, next_vector, count);
    end
  end

  function automatic logic idle();
    for (int i = 0; i < RING; i++) begin
      if (out_slot[i] >= 0 || dir_slot[i] >= 0 || angle_slot[i] >= 0 || rotation_slot[i] >= 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report();
    $display("engine unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "ENGINE FAIL");
    end
    $display("ENGINE PASS");
    $finish;
  endtask

endmodule
