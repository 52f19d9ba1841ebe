# the bumps' feed points come from the floorplan stage (build/sse_top/bump_sources.toml), and CI holds this
# copy equal to it
include = ["signoff/sse_top.limits.toml", "signoff/sse_top_bumps.toml", "signoff/sse_top_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/sse_top/synth.v"
def = "build/sse_top/final.def"
gds = "build/sse_top/final.gds"

[[macro]]
name = "sse_tile"
lef = "build/sse_tile/sse_tile.lef"
gds = "build/sse_tile/final.gds"
lib = { slow = "build/sse_tile/sse_tile_slow.lib", typical = "build/sse_tile/sse_tile_typical.lib", fast = "build/sse_tile/sse_tile_fast.lib" }

# The clock gate and SRAM enable checks look inside the design, which the sign-off bench must not do.
# They are bound into the kit's gate cell and the macros, so they also run on the mutation check's
# flattened netlist.
[[extra_bench]]
top = "sse_tb"
files = ["tb/sram/fakeram7_256x256.sv", "tb/sram/fakeram_256x64.sv", "tb/sram/fakeram7_128x64.sv", "tb/sse_tb.sv",
         "tests/bench/gate_monitor.sv"]
plusargs = ["+test=idle", "+test=shift", "+test=jacobi", "+test=reset_core"]
