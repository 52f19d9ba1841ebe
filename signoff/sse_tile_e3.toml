include = ["signoff/sse_tile_e3.limits.toml", "signoff/sse_tile_common.toml"]
design = "designs/sse_tile_e3.json"

[files]
synth = "build/e3/sse_tile/synth.v"
def = "build/e3/sse_tile/final.def"
gds = "build/e3/sse_tile/final.gds"

# The clock gate checks of the top bind into the kit's gate cell, so they also judge the gates of the
# tile under test in the mutation check's netlist of it.
[[extra_bench]]
top = "sse_tb"
files = ["rtl/sse_bcast.sv", "rtl/sse_config.sv", "rtl/sse_park.sv",
         "rtl/sse_park_control.sv", "rtl/sse_res_out.sv", "rtl/sse_reset_ctl.sv",
         "rtl/sse_reset_sync.sv", "rtl/sse_ring.sv", "rtl/sse_sched.sv",
         "rtl/sse_sched_feed.sv", "rtl/sse_sched_readout.sv", "rtl/sse_sched_result.sv",
         "rtl/sse_sched_rows.sv", "rtl/sse_sched_solve.sv", "rtl/sse_sched_stream.sv",
         "rtl/sse_snap_buf.sv", "rtl/sse_snap_in.sv", "rtl/sse_sram_128x64.sv",
         "rtl/sse_sram_256x256.sv", "rtl/sse_sram_256x64.sv", "rtl/sse_sync2.sv",
         "rtl/sse_top.sv", "rtl/sse_vstore.sv", "rtl/sse_vstore_drain.sv",
         "rtl/sse_vstore_rotate.sv", "rtl/sse_vstore_steps.sv", "rtl/sse_vstore_words.sv",
         "tb/sram/fakeram7_256x256.sv", "tb/sram/fakeram_256x64.sv", "tb/sram/fakeram7_128x64.sv",
         "tb/sse_tb.sv", "tests/bench/gate_monitor.sv"]
defines = ["SSE_TILE_ENGINES=3"]
plusargs = ["+test=idle", "+test=shift", "+test=jacobi", "+test=reset_core"]
