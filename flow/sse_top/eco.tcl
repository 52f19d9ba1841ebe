source flow/lib/platform.tcl
source flow/$block/setup.tcl

read_timing $macro_libs
open_stage 5_route
set ::clock_tree_built 1
read_constraints layout
set_propagated_clock [all_clocks]
set_wire_values
extract_to_timer $build/5_route.spef
report_stage 5_route_extracted

# timing round on the routed top, with the router redoing only the nets that changed; it runs only on a
# setup miss or on hold within the top's hold margin (see clock.tcl), since a round on a clean route moves
# cells and wires for nothing and lost 25 ps on the tile
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
if {$routed_setup < 0 || $routed_hold < $hold_margin} {
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  estimate_parasitics -global_routing
  # hold first, then setup again: one combined pass left setup misses behind the hold buffers
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin 0
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -droute_time_limit 1800
  filler_placement $fillers
  global_connect
} else {
  file delete -force $build/eco_drc.rpt
}

save_stage 6_final
write_def $build/final.def
write_verilog $build/final.v
extract_to_timer $build/final.spef
report_stage 6_final
