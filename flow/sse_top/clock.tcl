source flow/lib/platform.tcl
source flow/$block/setup.tcl

read_timing $macro_libs
open_stage 3_place
read_constraints layout
set_wire_values

# of the 650 ps insertion limit the plan gives the top 350 ps up to the tiles' clock pins, root gates included
# At two engines the snapshot input gate's branch, which reaches from the west edge to bank B, was built
# with a BUFx6f level at 124 ps of slew, and the whole tree was balanced up to its 734 ps. BUFx16f gives
# that branch a stronger cell (597 ps at most in the tree's estimate), while at three engines the same
# list made the tree later (694 against 635 ps), so there it stays out.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {$engines == 2} {
  lappend clock_buffers BUFx16f_ASAP7_75t_L
}
set_cts_config -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L
# the buffer banks' capture flops stand packed in the banks' pin bands; leaf clusters of 32 of them over
# 30 um with 75 um of wire reached 64 ps of clock slew at TT after routing, against 60, so the clusters
# are held to 20 flops within 20 um and the sinks to 60 ps in the tree's own estimate
clock_tree_synthesis -max_skew 30 -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 20 -max_sink_slew 60
set_propagated_clock [all_clocks]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints layout
estimate_parasitics -placement

# sign-off holds each register on a port path within 5% of the period (35 ps) of the mean arrival at every
# corner; the leaf clusters left an input flop 47 ps late at SS (run p21), so port registers more than
# 15 ps off move to the nearest leaf of their own clock gate that arrives within 12 ps of the mean.
# With 8 ps and four registers a leaf, the fifth late flop of one cluster found no leaf with room (p26).
# Six more registers keep a leaf of 20 flops well inside the 60 ps slew limit.
source flow/lib/port_clocks.tcl
set port_patterns {snap_in_* snap_in_ready res_out_* res_out_ready}
if {[balance_port_registers $port_patterns 4 slow 15.0 12.0 60.0 6] > 0} {
  estimate_parasitics -placement
}
# flat timing across both levels refers the port budgets to a flop inside a tile, and there the input
# hold paths read up to 9 ps worse at FF than against the tiles' views, so the top keeps 10 ps of hold
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 4_cts
report_clock_skew > $build/4_cts.skew
report_clock_latency > $build/4_cts.latency
report_stage 4_cts
