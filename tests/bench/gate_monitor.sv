// These checks look inside sse_top, which the sign-off bench must not do, so run_bench.py binds
// them into its own build only (--gates).

// The input group runs while snap_in_ready is high, so its gate is open through the idle window
// and is checked against snap_in_ready instead.
module sse_root_gate_monitor;

  localparam int GATES = 11;

  logic [GATES-1:0] enable;
  bit [GATES-1:0] reported = '0;
  bit input_reported = 1'b0;
  string names [GATES] = '{"park", "vector store", "result output", "tile 0", "tile 1", "tile 2",
                           "tile 3", "tile 4", "tile 5", "tile 6", "tile 7"};

  assign enable = {sse_tb.dut.g_tile[7].u_tile_gate.enable, sse_tb.dut.g_tile[6].u_tile_gate.enable,
                   sse_tb.dut.g_tile[5].u_tile_gate.enable, sse_tb.dut.g_tile[4].u_tile_gate.enable,
                   sse_tb.dut.g_tile[3].u_tile_gate.enable, sse_tb.dut.g_tile[2].u_tile_gate.enable,
                   sse_tb.dut.g_tile[1].u_tile_gate.enable, sse_tb.dut.g_tile[0].u_tile_gate.enable,
                   sse_tb.dut.u_output_gate.enable, sse_tb.dut.u_vstore_gate.enable,
                   sse_tb.dut.u_park_gate.enable};

  always @(posedge sse_tb.clk) begin
    if (sse_tb.idle_window) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (enable[gate] !== 1'b0 && !reported[gate]) begin
          reported[gate] = 1'b1;
          sse_tb.fail($sformatf("root clock gate of the %s group open while idle", names[gate]));
        end
      end
    end
    if (sse_tb.checks_on && sse_tb.snap_in_ready === 1'b1 && sse_tb.dut.u_input_gate.enable !== 1'b1
        && !input_reported) begin
      input_reported = 1'b1;
      sse_tb.fail("root clock gate of the input group closed while snap_in_ready is high");
    end
  end

endmodule

// sampled on the core clock, because the macro's own clock stops with its group's gate
module sse_sram_enable_monitor (
  input logic ce_in
);

  bit reported = 1'b0;

  always @(posedge sse_tb.clk) begin
    if (sse_tb.idle_window && ce_in !== 1'b0 && !reported) begin
      reported = 1'b1;
      sse_tb.fail($sformatf("%m: SRAM enabled while idle"));
    end
  end

endmodule

// The kit cell is bound rather than the wrapper, so that a test enable lost between the two is
// seen too.
module sse_gate_test_monitor (
  input logic test_enable
);

  bit reported = 1'b0;

  always @(posedge sse_tb.clk) begin
    if ((sse_tb.scan_en || sse_tb.test_mode) && test_enable !== 1'b1 && !reported) begin
      reported = 1'b1;
      sse_tb.fail($sformatf("%m: clock gate not held open in shift"));
    end
  end

endmodule

bind sse_tb sse_root_gate_monitor u_root_gate_monitor ();
bind fakeram7_256x256 sse_sram_enable_monitor u_enable_monitor (.ce_in(ce_in));
bind fakeram_256x64 sse_sram_enable_monitor u_enable_monitor (.ce_in(ce_in));
bind fakeram7_128x64 sse_sram_enable_monitor u_enable_monitor (.ce_in(ce_in));
bind ICGx1_ASAP7_75t_R sse_gate_test_monitor u_test_monitor (.test_enable(SE));
