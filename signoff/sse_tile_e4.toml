include = ["signoff/sse_tile_e4.limits.toml", "signoff/sse_tile_common.toml"]
design = "designs/sse_tile_e4.json"

[files]
synth = "build/e4/sse_tile/synth.v"
def = "build/e4/sse_tile/final.def"
gds = "build/e4/sse_tile/final.gds"
