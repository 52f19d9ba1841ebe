source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/$block/setup.tcl

read_timing $macro_libs
open_stage 2_floorplan
read_constraints layout
set_wire_values

# a first placement gives the flops their places for stitching
global_placement -skip_io -density $place_density

# chains: ring flops get chains of their own
set db_block [ord::get_db_block]
set core_flops {}
set ring_flops {}
foreach flop [serpentine [scan_flops]] {
  if {[clock_root $flop] eq "ring_clk"} {
    lappend ring_flops $flop
  } else {
    lappend core_flops $flop
  }
}
set tile_length 0
set chain_file [open $tile_build/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[llength $line] == 2} {
    set tile_length [expr {max($tile_length, [lindex $line 1])}]
  }
}
close $chain_file

# tile t takes the chains that the RTL wires to its scan inputs, and its scan outputs then pass through
# spine flops to the top's outputs of the same index
set tiles {}
foreach inst [$db_block getInsts] {
  if {[regexp {^u_tile(\d)$} [$inst getName] -> tile]} {
    lappend tiles [list $tile $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
set scan_chains [llength [get_ports {scan_in[*]}]]
set tile_scan_chains 0
foreach term [[[ord::get_db] findMaster sse_tile] getMTerms] {
  if {[string match {scan_in\[*} [$term getName]]} {
    incr tile_scan_chains
  }
}
set ring_chains [expr {max(1, ([llength $ring_flops] + 1999) / 2000)}]
set tile_chains [expr {[llength $tiles] * $tile_scan_chains}]
set spine_chains [expr {$scan_chains - $tile_chains - $ring_chains}]
set core_chains [expr {$tile_chains + $spine_chains}]

# every core chain ends on the spine flop nearest its scan output, so that no chain drives the long wire
# across the south tile row to its port from a tile or from the middle of the spine
set last_flops {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lassign [take_nearest $core_flops [$db_block findBTerm "scan_out\[$chain\]"]] flop core_flops
  lappend last_flops $flop
}
set target [expr {([llength $core_flops] + $tile_chains * $tile_length + $core_chains - 1) / $core_chains}]
set in_tile_chain [expr {max(0, $target - $tile_length)}]

set lengths {}
set next 0
set index 0
foreach tile $tiles {
  for {set port 0} {$port < $tile_scan_chains} {incr port} {
    set flops [lrange $core_flops $next [expr {$next + $in_tile_chain - 1}]]
    incr next [llength $flops]
    set tile_out [$tile findITerm "scan_out\[$port\]"]
    release $tile_out
    lappend flops [lindex $last_flops $index]
    stitch_chain $tile_out $flops [$db_block findBTerm "scan_out\[$index\]"]
    lappend lengths "chain$index" [expr {[llength $flops] + $tile_length}]
    incr index
  }
}
foreach flops [split_even [lrange $core_flops $next end] $spine_chains] {
  lappend flops [lindex $last_flops $index]
  port_net "scan_in\[$index\]"
  stitch_chain [$db_block findBTerm "scan_in\[$index\]"] $flops [$db_block findBTerm "scan_out\[$index\]"]
  lappend lengths "chain$index" [llength $flops]
  incr index
}
foreach flops [split_even $ring_flops $ring_chains] {
  port_net "scan_in\[$index\]"
  stitch_chain [$db_block findBTerm "scan_in\[$index\]"] $flops [$db_block findBTerm "scan_out\[$index\]"]
  lappend lengths "chain$index" [llength $flops]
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
