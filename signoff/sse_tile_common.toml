# modes, port budgets and netlist allowances of the tile, the same at every grade
[[mode]]
name = "func"
sdc = ["constraints/sse_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sse_tile_shift.sdc"]

# every tile port is a flop at the pin with at most one spine register between tiles, so the spine and its
# channel take 70% of the period on each side; the fastest path in still leaves a spine port flop (23 ps
# at FF), so hold counts from 20 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.497]
output_ns = [0.0, 0.497]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after a first placement"

[[allow]]
what = "unread_input"
names = ["ctl_command[0]", "ctl_command[1]", "ctl_command[2]", "ctl_command[3]", "ctl_command[4]", "ctl_command[5]", "ctl_command[6]", "ctl_command[7]", "ctl_command[9]", "ctl_command[10]", "ctl_command[11]"]
reason = "the Jacobi command word is broadcast whole to every tile (interface: Jacobi command); a tile reads its kind, its slot and the parity of its step number, and the rest of the step number and the zero low byte have no use inside it"
