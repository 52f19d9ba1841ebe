proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# plain rising-edge flops become SDFH of the same drive and Vt, with SE on scan_en
proc swap_scan_flops {exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    if {[excluded $name $exclude]} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# rows of 10 um, each walked in the opposite direction to the last
proc serpentine {insts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {10 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $sorted] {lindex $item 2}]
}

# a tie cell left without loads is removed with its net
proc drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc scan_link {driver sink} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[$sink getId]"]
    $driver connect $net
  }
  set old [$sink getNet]
  if {$old ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
  drop_tie $old
}

# chain is {driver flop.. sink}: driver and sink are terms, the flops are SDFH instances
proc stitch_chain {driver flops sink} {
  foreach flop $flops {
    scan_link $driver [$flop findITerm SI]
    set driver [$flop findITerm QN]
  }
  scan_link $driver $sink
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set i 0} {$i < $parts} {incr i} {
    set first [expr {$i * $count / $parts}]
    set last [expr {($i + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

proc write_chains {file chains} {
  set out [open $file w]
  foreach {name length} $chains {
    puts $out "$name $length"
  }
  close $out
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [[$term getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc release {term} {
  set net [$term getNet]
  if {$net ne "NULL"} {
    $term disconnect
    drop_tie $net
  }
}

# the flop of the list nearest to a port, and the list without it
proc take_nearest {flops port} {
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list [lindex $flops $best] [lreplace $flops $best $best]
}
