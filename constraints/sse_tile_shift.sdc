set sdc_mode shift
source constraints/sse_tile.sdc
