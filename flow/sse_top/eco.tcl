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

# Input ports whose net reaches logic other than one buffer. Sign-off wants a buffer between each input
# port and its logic, and the timing repairs may tie logic to a port again (two ports in run p17).
proc unbuffered_inputs {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1} {
      set cell [get_lib_cells -quiet */[[[[lindex $iterms 0] getInst] getMaster] getName]]
      if {$cell ne "" && [get_property [lindex $cell 0] is_buffer]} {
        continue
      }
    }
    lappend nets [$net getName]
  }
  return $nets
}

# Nets with a pin over its slew or load limit in the extracted layout, each with its driving pin. The
# tree's repair worked from estimates, and a few routed wires came out longer (four pins in run p17).
proc overloaded_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_name [get_nets -of_objects $pin]]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# timing round on the routed top, with the router redoing only the nets that changed. It runs only on a
# setup miss, on hold within the top's hold margin (see clock.tcl), on a slew or load over its limit or
# on an input port without its buffer, since a round on a clean route moves cells and wires for nothing
# and lost 25 ps on the tile.
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
set routed_overloads [overloaded_nets]
set routed_ports [unbuffered_inputs]
puts "eco: setup $routed_setup hold $routed_hold overloaded nets [llength $routed_overloads] unbuffered inputs [llength $routed_ports]"
if {$routed_setup < 0 || $routed_hold < $hold_margin || [llength $routed_overloads] > 0 || [llength $routed_ports] > 0} {
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  estimate_parasitics -global_routing
  # first a buffer for each input port that lost its own, held from the repairs that removed it, and a
  # strong buffer beside the driver of each net that the extraction found over a limit; a whole
  # repair_design here rebuffered 19,486 nets on the estimates of global routing, so only the nets
  # found are touched
  set port_buffers {}
  foreach net $routed_ports {
    lappend port_buffers [insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name port_buffer \
      -net_name port_net]
  }
  foreach buffer $port_buffers {
    set_dont_touch $buffer
  }
  foreach net $routed_overloads {
    insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name load_buffer -net_name load_net
  }
  # hold first, then setup again: one combined pass left setup misses behind the hold buffers
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin 0
  foreach buffer $port_buffers {
    unset_dont_touch $buffer
  }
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
puts "eco: final overloaded nets [llength [overloaded_nets]] unbuffered inputs [llength [unbuffered_inputs]]"
