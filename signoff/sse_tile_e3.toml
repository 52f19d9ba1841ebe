include = ["signoff/sse_tile_e3.limits.toml", "signoff/sse_tile_common.toml"]
design = "designs/sse_tile_e3.json"

[files]
synth = "build/e3/sse_tile/synth.v"
def = "build/e3/sse_tile/final.def"
gds = "build/e3/sse_tile/final.gds"
