proc is_register {master} {
  regexp {^(SDF|DFF|DHL|DLL)} $master
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} $master
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock gate or port at the head of a clock net, above its buffers and inverters
proc clock_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return port
    }
    set inst [$driver getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}

# midpoint of the early and late rise arrival at a clock pin, in ps
proc clock_arrival {iterm scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\) r (\S+):(\S+) f} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

# registers that a port reaches through buffers and inverters and at most one other cell, forward from
# inputs and backward to outputs: the port flops at the block's edges, behind their enable or select
proc port_registers {patterns depth} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [list [$bterm getNet] 0]]
    for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
      set next {}
      foreach entry $frontier {
        lassign $entry net logic
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[is_register $master]} {
            # a register counts by its data pins
            if {[[$iterm getMTerm] getName] ne "CLK"} {
              dict set found [$inst getName] $inst
            }
            continue
          }
          if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
            continue
          }
          set used [expr {$logic + ![is_repeater $master]}]
          if {$used > 1} {
            continue
          }
          foreach other [$inst getITerms] {
            if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [list [$other getNet] $used]
            }
          }
        }
      }
      set frontier [lsort -unique $next]
    }
  }
  return [dict values $found]
}

proc clock_iterm {inst} {
  set iterm [$inst findITerm CLK]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

# Moves each port register (reached from a port through at most $depth repeaters) whose clock arrives more
# than $spread ps from the mean over all registers to the nearest leaf net of the same clock gate whose
# registers arrive within $aim ps of the mean, no farther than $reach um, and with fewer than $extra
# registers taken already. Returns the number of registers moved.
proc balance_port_registers {patterns depth scene spread aim reach extra} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set arrivals [dict create]
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [clock_iterm $inst]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set time [clock_arrival $iterm $scene]
    if {$time eq ""} {
      continue
    }
    dict set arrivals [$inst getName] $time
    dict lappend leaves [[$iterm getNet] getName] $time
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "port clocks: mean arrival %.1f ps over %d registers" $mean [llength $times]]

  # leaf nets near the mean, with their clock gate and the middle of their registers
  set targets {}
  set room [dict create]
  set leaves_count [dict create]
  dict for {name leaf_times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]
    if {abs($leaf_mean - $mean) > $aim} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    lappend targets [list $net [clock_root $net] [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    dict set room $name $count
    dict set leaves_count $name $count
  }

  set moved 0
  foreach inst [port_registers $patterns $depth] {
    set name [$inst getName]
    if {![dict exists $arrivals $name]} {
      continue
    }
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) <= $spread} {
      continue
    }
    set iterm [clock_iterm $inst]
    set root [clock_root [$iterm getNet]]
    lassign [$iterm getAvgXY] - x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set best ""
    set best_distance $reach
    foreach target $targets {
      lassign $target net net_root net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$net_root eq $root && $distance < $best_distance && [dict get $room [$net getName]] < [dict get $leaves_count [$net getName]] + $extra} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "port clocks: %s at %+.1f ps has no leaf of its gate within %g um" $name $offset $reach]
      continue
    }
    puts [format "port clocks: %s at %+.1f ps to %s, %.1f um away" $name $offset [$best getName] $best_distance]
    $iterm disconnect
    $iterm connect $best
    dict incr room [$best getName]
    incr moved
  }
  return $moved
}
