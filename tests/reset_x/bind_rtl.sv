bind sse_clock_gate reset_x_gate_probe u_reset_x_probe (.enable(enable));
