source flow/lib/platform.tcl
source flow/$block/setup.tcl

set view $::env(FLOW_VIEW)
set stage $::env(FLOW_VIEW_STAGE)

if {$view eq "abstract"} {
  read_timing $macro_libs
  open_stage $stage
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef
  exit
}

# one corner a session, or the fast view takes the slow clock-to-output
read_timing $macro_libs $view
open_stage $stage
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]

# no driving cell on the clock port, which would count into every arc
set sdc_views 1
read_constraints layout
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_wire_values
if {$stage in {5_route 6_final}} {
  extract_to_timer $build/views_$view.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $view -library_name ${top_module}_$view -cell_name $top_module $build/${top_module}_$view.lib
