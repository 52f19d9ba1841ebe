source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/macros.tcl
source flow/$block/setup.tcl

read_timing $macro_libs
open_stage 2_floorplan
read_constraints layout
set_wire_values

# SRAM flops stay beside their macro's pin edge, so that the 240 ps from clock to read data leave the rest of
# the cycle to the flop; a bank's two macros share their pin channel and the open spine beside it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x0 y0 x1 y1
  if {[regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
    dict lappend banks $bank [list $inst $x0 $y0 $x1 $y1]
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    set band [list [expr {$x0 - $macro_band_depth}] $y0 $x0 $y1]
  } else {
    set band [list $x1 $y0 [expr {$x1 + $macro_band_depth}] $y1]
  }
  keep_in_band [$inst getName]_flops [macro_flops $inst] {*}$band
}
dict for {bank pair} $banks {
  lassign [lsort -real -index 1 $pair] west east
  set channel_west [lindex $west 3]
  set channel_east [lindex $east 1]
  set y0 [lindex $west 2]
  set y1 [lindex $west 4]
  if {($y0 + $y1) / 2.0 < $core_middle} {
    set open [list $y1 [expr {$y1 + $bank_band_depth}]]
  } else {
    set open [list [expr {$y0 - $bank_band_depth}] $y0]
  }
  set flops [concat [macro_flops [lindex $west 0]] [macro_flops [lindex $east 0]]]
  keep_in_band bank${bank}_flops $flops $channel_west $y0 $channel_east $y1
  set region [[ord::get_db_block] findRegion bank${bank}_flops]
  odb::dbBox_create $region [expr {round(($channel_west - $bank_band_depth) * $dbu)}] [expr {round([lindex $open 0] * $dbu)}] \
    [expr {round(($channel_east + $bank_band_depth) * $dbu)}] [expr {round([lindex $open 1] * $dbu)}]
}

# the spine lies between the tile rows
set spine_bottom [expr {double([$core yMin]) / $dbu}]
set spine_top [expr {double([$core yMax]) / $dbu}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sse_tile"} {
    set box [$inst getBBox]
    if {[$box yMin] < $core_middle * $dbu} {
      set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
    } else {
      set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
    }
  }
}

# the port flops of the snapshot input and of the results stand at their die edges, each with the reset
# synchronizer that masks its handshake output
set west_flops [port_flops snap_in_* {}]
set east_flops [port_flops res_out_* {}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_reset.u_snap_port_sync.* [$inst getName]]} {
    lappend west_flops $inst
  } elseif {[string match u_reset.u_res_port_sync.* [$inst getName]]} {
    lappend east_flops $inst
  }
}
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
keep_in_band snapshot_ports $west_flops $core_west $spine_bottom [expr {$core_west + $port_band_depth}] $spine_top
keep_in_band result_ports $east_flops [expr {$core_east - $port_band_depth}] $spine_bottom $core_east $spine_top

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
# and every spine chain starts on the flop nearest its scan input, since sign-off times the scan inputs in
# functional mode too, against 30% of the period
set first_flops {}
for {set chain $tile_chains} {$chain < $core_chains} {incr chain} {
  lassign [take_nearest $core_flops [$db_block findBTerm "scan_in\[$chain\]"]] flop core_flops
  lappend first_flops $flop
}
set target [expr {([llength $core_flops] + [llength $first_flops] + $tile_chains * $tile_length + $core_chains - 1) \
  / $core_chains}]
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
foreach flops [split_even [lrange $core_flops $next end] $spine_chains] first $first_flops {
  set flops [linsert $flops 0 $first]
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
