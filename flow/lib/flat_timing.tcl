source flow/lib/platform.tcl

set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_OUT)/flat_$corner
file mkdir [file dirname $out]

# one corner a session; the SRAM views are typical only and serve both corners
set sram_masters {fakeram7_256x256 fakeram_256x64 fakeram7_128x64}
read_timing [dict create $corner [lmap master $sram_masters {file join $platform lib NLDM $master.lib}]] $corner

# each tile instance gets the tile's own netlist, not its abstract
read_verilog $::env(MEASURE_TOP_NETLIST)
read_verilog $::env(MEASURE_TILE_NETLIST)
link_design -hier sse_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == sse_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  error "expected 8 tile instances, found [llength $tiles]: $tiles"
}
read_spef $::env(MEASURE_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(MEASURE_TILE_SPEF)
}

# drivers without parasitics; the unused outputs of adders have no wire and are left out of the count
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in: $annotation"
}
set unannotated_loads 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string map {\[ \\[ \] \\]} $name]]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    incr unannotated_loads
  }
}

# port budgets count from the mean arrival of the flat tree, so the constraints are read after the parasitics
set ::clock_tree_built 1
read_sdc constraints/sse_top_func.sdc
set_propagated_clock [all_clocks]

# reports
set side [dict get {slow max fast min} $corner]
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out.rpt
report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format json > $out.paths.json

# paths across the tile edge, by the tiles' pins, and paths that end inside the tiles
set boundary [get_pins -of_objects [get_cells $tiles]]
report_checks -path_delay $side -through $boundary -group_path_count 50 -endpoint_path_count 1 -format json \
  > $out.boundary.json
set tile_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_tile*/* [get_full_name $pin]]} {
    lappend tile_ends $pin
  }
}
report_checks -path_delay $side -to $tile_ends -group_path_count 50 -endpoint_path_count 1 -format json \
  > $out.tiles.json

# clock arrival at every register clock pin, and at the first cells inside each tile for its clock pin
proc write_arrivals {channel pin kind} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      puts $channel "[get_full_name $pin] $kind $clock $edge $rise_early $rise_late $fall_early $fall_late"
    }
  }
}

if {$corner eq "slow"} {
  set arrivals [open $out.clocks.tmp w]
  foreach pin [all_registers -clock_pins] {
    write_arrivals $arrivals $pin [get_property [get_property $pin instance] ref_name]
  }
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        write_arrivals $arrivals $pin entry:$tile
      }
    }
  }
  close $arrivals
  file rename -force $out.clocks.tmp $out.clocks
}

# summary, written last so that its presence means the session finished
set figures [open $out.figures w]
puts $figures "corner $corner"
puts $figures "tiles [llength $tiles]"
puts $figures "instances [llength [get_cells -hierarchical -filter {is_hierarchical == 0} *]]"
puts $figures "unannotated $unannotated"
puts $figures "unannotated_loaded $unannotated_loads"
if {$side eq "max"} {
  puts $figures "setup_wns [format %.2f [sta::worst_slack -max]]"
  puts $figures "setup_tns [format %.2f [sta::total_negative_slack -max]]"
  puts $figures "setup_failing [sta::endpoint_violation_count max]"
} else {
  puts $figures "hold_wns [format %.2f [sta::worst_slack -min]]"
  puts $figures "hold_tns [format %.2f [sta::total_negative_slack -min]]"
  puts $figures "hold_failing [sta::endpoint_violation_count min]"
}
puts $figures "end"
close $figures
