source flow/lib/platform.tcl
source flow/$block/setup.tcl

read_timing $macro_libs
open_stage 5_route
set ::clock_tree_built 1
read_constraints layout
set_propagated_clock [all_clocks]
set_wire_values

# Nets that the router left with a marker lose their wires and are routed again before anything is
# extracted, since extraction keeps no parasitics on a layout with a short (one M6 short in the spine of
# the three-engine top). A clean route has no marker and skips this.
set marked_nets {}
set report [open $build/route_drc.rpt]
foreach line [split [read $report] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $marked_nets} {
      lappend marked_nets $name
    }
  }
}
close $report
if {[llength $marked_nets] > 0} {
  puts "eco: routing again [llength $marked_nets] nets with router markers: $marked_nets"
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  foreach name $marked_nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reroute_drc.rpt -droute_time_limit 1800
  filler_placement $fillers
  global_connect
}

extract_to_timer $build/5_route.spef
report_stage 5_route_extracted

# sign-off's extraction read a pin 0.5 ps over the cells' 320 ps slew limit that this one had under it
# (so-top4 on p23), so the rounds hold nets to 316 ps
set_max_transition 316 [current_design]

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

# Pins over their slew or load limit in the extracted layout, by net. The tree's repair worked from
# estimates, and a few routed wires came out longer (four pins in run p17, twelve in p21).
proc overloaded_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    # the report prints bus indices bare, which a pattern would take as a set of characters
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "no pin $name of the slew and load report"
    }
    set net [get_nets -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
      if {![dict exists $found $net] || $pin ni [dict get $found $net]} {
        dict lappend found $net $pin
      }
    } elseif {![dict exists $found $net]} {
      dict set found $net {}
    }
  }
  return $found
}

# endpoints that miss hold on the extracted parasitics
proc hold_failing_pins {} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [get_property $path_end endpoint]
  }
  return $pins
}

proc pin_location {pin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# timing rounds on the routed top, with the router redoing only the nets that changed. A round runs only
# on setup or hold within the top's margins (see clock.tcl), on a slew or load over its limit or on an
# input port without its buffer, since a round on a clean route moves cells and wires for nothing and
# lost 25 ps on the tile. Flat timing refers the port budgets to the block's mean arrival, up to 10 ps
# from the top's, so setup under its margin calls for another round (res_out_ready ended a round at
# +1.8 ps in the top's timing and -2.2 ps in flat timing at two engines). A buffer halfway along a long
# net can leave its own input over the limit (run p21), so the rounds go on, three at most, until the
# extraction is clean.
set eco_rounds 3
set round 0
while {1} {
  set routed_setup [sta::worst_slack -max]
  set routed_hold [sta::worst_slack -min]
  set routed_overloads [overloaded_pins]
  set routed_ports [unbuffered_inputs]
  # After a round the repair can judge hold met on the estimates of global routing while the extraction
  # still finds it missed (by 0.5 ps at two input ports of the three-engine top), so those endpoints get
  # a buffer of their own ahead of the pin.
  set routed_hold_pins [expr {$round > 0 && $routed_hold < 0 ? [hold_failing_pins] : {}}]
  puts "eco: round $round setup $routed_setup hold $routed_hold overloaded nets [dict size $routed_overloads] unbuffered inputs [llength $routed_ports] hold endpoints [llength $routed_hold_pins]"
  # hold within the margin calls for the first round only, as later ones would not gain it back
  set hold_floor [expr {$round == 0 ? $hold_margin : 0}]
  if {!($routed_setup < $setup_margin || $routed_hold < $hold_floor || [dict size $routed_overloads] > 0 || [llength $routed_ports] > 0)} {
    break
  }
  if {$round == $eco_rounds} {
    break
  }
  incr round

  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  estimate_parasitics -global_routing
  # first a buffer for each input port that lost its own, held from the repairs that removed it; then,
  # on each net that the extraction found over a limit, a strong buffer halfway between the driver and
  # the loads over the limit, which halves the wire that each stage drives, or beside the driver where
  # only its own pin is over; a whole repair_design here rebuffered 19,486 nets on the estimates of
  # global routing, so only the nets found are touched
  set port_buffers {}
  foreach net $routed_ports {
    lappend port_buffers [insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name port_buffer \
      -net_name port_net]
  }
  foreach buffer $port_buffers {
    set_dont_touch $buffer
  }
  dict for {net loads} $routed_overloads {
    if {[llength $loads] == 0} {
      insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name load_buffer -net_name load_net
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [pin_location $driver] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [pin_location $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set middle [list [expr {($driver_x + $sum_x / [llength $loads]) / 2}] [expr {($driver_y + $sum_y / [llength $loads]) / 2}]]
    insert_buffer -load_pins $loads -location $middle -buffer_cell BUFx12f_ASAP7_75t_R \
      -buffer_name load_buffer -net_name load_net
  }
  foreach pin $routed_hold_pins {
    insert_buffer -load_pins $pin -location [pin_location $pin] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name hold_buffer -net_name hold_net
  }
  # hold first, then setup again: one combined pass left setup misses behind the hold buffers. Setup keeps
  # the 10 ps that the clock check allows between the top's and the block's mean arrival, since flat
  # timing refers the port budgets to the block's (res_out_ready missed flat setup by 0.1 ps in p22)
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $setup_margin
  foreach buffer $port_buffers {
    unset_dont_touch $buffer
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -droute_time_limit 1800
  filler_placement $fillers
  global_connect
  extract_to_timer $build/eco_round.spef
}
if {$round == 0} {
  file delete -force $build/eco_drc.rpt
}

# The repairs work from the estimates of global routing and can come to rest with setup under the margin
# on the extraction (res_out_ready's skid flag at +1.6 ps on two engines, behind three hold buffers in
# RVT). Cells on those paths then take the next faster threshold of the same footprint, which leaves the
# wires as they are, and a swap stands only where it gains the path and keeps the worst hold.
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
proc endpoint_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  return [expr {[$path_end slack] * 1e12}]
}
set swaps 0
set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 20 \
    -endpoint_path_count 1] {
  set endpoint [$path_end endpoint]
  foreach pin [[$path_end path] pins] {
    set slack [endpoint_slack $endpoint]
    if {$slack >= $setup_margin} {
      break
    }
    if {[$pin instance] eq "NULL"} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} {
      continue
    }
    set old [$inst getMaster]
    set new [faster_master [$old getName]]
    if {$new eq "NULL"} {
      continue
    }
    $inst swapMaster $new
    set gained [endpoint_slack $endpoint]
    if {$gained > $slack && [sta::worst_slack -min] >= $hold_floor} {
      puts [format "eco: %s %s to %s, %s %.1f to %.1f ps" [$inst getName] [$old getName] [$new getName] \
        [get_full_name $endpoint] $slack $gained]
      incr swaps
    } else {
      $inst swapMaster $old
    }
  }
}
puts "eco: threshold swaps $swaps"

save_stage 6_final
write_def $build/final.def
write_verilog $build/final.v
extract_to_timer $build/final.spef
report_stage 6_final
puts "eco: final overloaded nets [dict size [overloaded_pins]] unbuffered inputs [llength [unbuffered_inputs]]"
