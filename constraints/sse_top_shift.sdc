set sdc_mode shift
source constraints/sse_top.sdc
