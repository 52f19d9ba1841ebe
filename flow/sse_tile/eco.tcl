source flow/lib/platform.tcl
source flow/$block/setup.tcl

read_timing $macro_libs
open_stage 5_route
set ::clock_tree_built 1
read_constraints layout
set_propagated_clock [all_clocks]
set_wire_values
extract_to_timer $build/5_route.spef
# port budgets count from the mean arrival of the routed tree, as in sign-off, and not of the estimate
read_constraints layout
report_stage 5_route_extracted

# timing round on the routed tile, with the router redoing only the nets that changed; it runs only on a
# miss, since a round on a clean route moves cells and wires for nothing and lost 25 ps on the tile
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
# A hold repair on the estimates of global routing padded 1,259 endpoints of the three-engine tile and
# left setup at -4.6 ps for one port flop short by 4.8 ps, so only the endpoints that the extraction
# finds short of hold get a buffer ahead of the pin.
set hold_pins {}
if {$routed_hold < 0} {
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_pins [get_property $path_end endpoint]
  }
}
puts "eco: setup $routed_setup hold $routed_hold hold endpoints [llength $hold_pins]"
if {$routed_setup < 0 || $routed_hold < 0} {
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  estimate_parasitics -global_routing
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach pin $hold_pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    insert_buffer -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_buffer -net_name hold_net
  }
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
