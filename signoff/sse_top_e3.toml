# the bumps' feed points come from the floorplan stage (build/e3/sse_top/bump_sources.toml), and CI holds this
# copy equal to it
include = ["signoff/sse_top_e3.limits.toml", "signoff/sse_top_e3_bumps.toml", "signoff/sse_top_common.toml"]
design = "designs/sse_top_e3.json"
patience = 3

[files]
synth = "build/e3/sse_top/synth.v"
def = "build/e3/sse_top/final.def"
gds = "build/e3/sse_top/final.gds"

[[macro]]
name = "sse_tile"
lef = "build/e3/sse_tile/sse_tile.lef"
gds = "build/e3/sse_tile/final.gds"
lib = { slow = "build/e3/sse_tile/sse_tile_slow.lib", typical = "build/e3/sse_tile/sse_tile_typical.lib", fast = "build/e3/sse_tile/sse_tile_fast.lib" }

# The clock gate and SRAM enable checks look inside the design, which the sign-off bench must not do.
# They are bound into the kit's gate cell and the macros, so they also run on the mutation check's
# flattened netlist.
[[extra_bench]]
top = "sse_tb"
files = ["tb/sram/fakeram7_256x256.sv", "tb/sram/fakeram_256x64.sv", "tb/sram/fakeram7_128x64.sv", "tb/sse_tb.sv",
         "tests/bench/gate_monitor.sv"]
defines = ["SSE_TILE_ENGINES=3"]
plusargs = ["+test=idle", "+test=shift", "+test=jacobi", "+test=reset_core"]
