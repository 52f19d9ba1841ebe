# flops on the signal pins of a macro: drivers through at most one buffer or inverter, and loads through at
# most one cell of any kind, such as the enable mux in front of a capture flop, which goes with its flop
proc macro_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set inst [net_driver $net]
      if {$inst ne "NULL" && [is_repeater $inst] && [set next [inst_net $inst 0]] ne "NULL"} {
        set inst [net_driver $next]
      }
      if {$inst ne "NULL" && [is_flop $inst]} {
        lappend flops $inst
      }
    } else {
      foreach inst [net_loads $net] {
        if {[is_flop $inst]} {
          lappend flops $inst
        } elseif {[set next [inst_net $inst 1]] ne "NULL"} {
          set captured [lmap load [net_loads $next] {expr {[is_flop $load] ? $load : [continue]}}]
          if {[llength $captured] > 0} {
            lappend flops $inst {*}$captured
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}
