set sdc_mode func
source constraints/sse_top.sdc
