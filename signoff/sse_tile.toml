include = ["signoff/sse_tile.limits.toml", "signoff/sse_tile_common.toml"]
design = "designs/sse_tile.json"

[files]
synth = "build/sse_tile/synth.v"
def = "build/sse_tile/final.def"
gds = "build/sse_tile/final.gds"
