source flow/lib/platform.tcl
source flow/$block/setup.tcl

read_timing $macro_libs
open_stage 4_cts
set ::clock_tree_built 1
read_constraints layout
set_propagated_clock [all_clocks]
set_wire_values

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup_margin 5 -hold_margin 5
detailed_placement
global_route -congestion_report_file $build/congestion_repaired.rpt

# a route that does not close stops after 30 minutes with its markers in the report, to keep CI in bounds
detailed_route -output_drc $build/route_drc.rpt -droute_time_limit 1800
filler_placement $fillers
global_connect

save_stage 5_route
report_stage 5_route
