proc is_flop {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc inst_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# flops that take an input port or drive an output port, through at most one buffer or inverter, for the
# ports that match one of the patterns and none of the exceptions
proc port_flops {patterns skip} {
  set flops {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [excluded [$term getName] $skip]
        || ![excluded [$term getName] $patterns]} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      foreach inst [net_loads $net] {
        if {[is_flop $inst]} {
          lappend flops $inst
        } elseif {[is_repeater $inst] && [set next [inst_net $inst 1]] ne "NULL"} {
          lappend flops {*}[lmap load [net_loads $next] {expr {[is_flop $load] ? $load : [continue]}}]
        }
      }
    } else {
      set inst [net_driver $net]
      if {$inst ne "NULL" && [is_repeater $inst] && [set next [inst_net $inst 0]] ne "NULL"} {
        set inst [net_driver $next]
      }
      if {$inst ne "NULL" && [is_flop $inst]} {
        lappend flops $inst
      }
    }
  }
  return [lsort -unique $flops]
}

# keep the given cells inside a band of the core, as an inclusive region
proc keep_in_band {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst $insts {
    $region addInst $inst
  }
  puts "region $name: [llength $insts] cells in ($x0 $y0) ($x1 $y1) um"
}
