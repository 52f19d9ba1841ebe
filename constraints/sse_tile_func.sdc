set sdc_mode func
source constraints/sse_tile.sdc
