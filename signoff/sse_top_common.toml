# modes, SRAM models, scan insertion and crossings of the top, the same at every grade
[[mode]]
name = "func"
sdc = ["constraints/sse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sse_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and the chains are stitched through the tiles after a first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers"


[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.status_request"]
reason = "the ring's request flags reach the core through u_config.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_ack", "u_config.config_fetch", "u_config.status_ack"]
reason = "the core's acknowledge and fetch flags reach the ring through u_ring.u_config_sync and u_ring.u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold"]
reason = "the configuration word stands still while config_request is high, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_hold"]
reason = "the status word stands still between acknowledges, and the ring loads it on the synchronized acknowledge"
