source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/$block/setup.tcl

read_timing $macro_libs
open_stage 2_floorplan
read_constraints layout
set_wire_values

# port flops stay in a band along the spine edge, so that each port path is a short wire into its flop
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_top [expr {double([$core yMax]) / $dbu}]
keep_in_band port_band [port_flops * $port_flop_skip] [expr {double([$core xMin]) / $dbu}] \
  [expr {$core_top - $port_band_depth}] [expr {double([$core xMax]) / $dbu}] $core_top

# a first placement gives the flops their places for stitching
global_placement -skip_io -density $place_density

# one chain a scan port, cut from the flops in placement order
set scan_chains [llength [get_ports {scan_in[*]}]]
set flops [serpentine [scan_flops]]
set index 0
set lengths {}
foreach chain [split_even $flops $scan_chains] {
  set driver [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  port_net [$driver getName]
  set sink [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  stitch_chain $driver $chain $sink
  lappend lengths "chain$index" [llength $chain]
  incr index
}
write_chains $build/scan_chains.txt $lengths

# placement with the chains in place
global_placement -timing_driven -routability_driven -density $place_density
buffer_ports
repair_design
detailed_placement
check_placement

save_stage 3_place
write_def $build/placed.def
report_stage 3_place
