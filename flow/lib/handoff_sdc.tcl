# The working constraints refer the port delays to the mean clock arrival through sign-off's helper. The
# hand-off copy of one mode resolves that reference on the final layout at one corner and writes every command
# out plainly, with the comments in place, so that it reads without the helper. Settings in the environment:
# HANDOFF_MODE, HANDOFF_LIBS, HANDOFF_DEF, HANDOFF_SPEF, HANDOFF_CORNER, HANDOFF_OUT.
source flow/lib/platform.tcl
source flow/$block/setup.tcl
set mode $::env(HANDOFF_MODE)

# the layout with its macros as blocks, so that the helper leaves their clock pins out of the mean, as in
# sign-off's sessions
read_layouts $macro_lefs
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# reference pins as sign-off's timing finds them: the tree is built and the clocks propagated
set ::clock_tree_built 1
read_sdc constraints/${block}_$mode.sdc
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  dict set references $clock $pin
}

# a second interpreter runs the same file and prints each constraint command that it reaches; object queries
# are answered from this session, and print as they were written
interp create recorder
set printed {}
set queries {}

proc record_query {command args} {
  global queries
  set found [$command {*}$args]
  if {![llength $found]} {
    error "$command $args matches nothing"
  }
  if {$command in {get_clocks get_lib_cells}} {
    set names [lmap object $found { get_name $object }]
  } else {
    set names [lmap object $found { get_full_name $object }]
  }
  # each object comes back tagged with its query, so that a port and a clock of one name stay apart
  set tagged [lmap name $names { string cat \x01 $command \x01 $name }]
  if {[llength $args]} {
    dict set queries $tagged "\[$command [list [join $args]]\]"
  } else {
    dict set queries $tagged "\[$command\]"
  }
  return $tagged
}

proc record_command {command args} {
  global printed queries
  set words [list $command]
  foreach word $args {
    if {[dict exists $queries $word]} {
      lappend words [dict get $queries $word]
    } elseif {[string first \x01 $word] >= 0} {
      error "$command takes objects of more than one query, which can't be written as one"
    } elseif {[string is double -strict $word] || [regexp {^-?[A-Za-z_]\w*$} $word]} {
      lappend words $word
    } else {
      lappend words "{$word}"
    }
  }
  lappend printed [join $words]
}

proc record_comment {text} {
  global printed
  lappend printed "# $text"
}

proc record_blank {} {
  global printed
  lappend printed ""
}

proc record_reference {clock} {
  global references queries
  if {![dict exists $references $clock]} {
    error "no reference pin was found for $clock"
  }
  set pin [dict get $references $clock]
  set tagged [list [string cat \x01 get_pins \x01 $pin]]
  dict set queries $tagged "\[get_pins [list $pin]\]"
  return [list -clock $clock -reference_pin $tagged]
}

proc record_source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "the constraints source $path, which the hand-off copy can't carry"
  }
}

foreach command {get_ports get_pins get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
  interp alias recorder $command {} record_query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_fanout set_max_capacitance
    set_clock_groups set_propagated_clock set_clock_latency} {
  interp alias recorder $command {} record_command $command
}
interp alias recorder comment {} record_comment
interp alias recorder blank {} record_blank
interp alias recorder at_mean_arrival {} record_reference
interp alias recorder source {} record_source

# comment and blank lines become commands, so that those of the branches taken print in place
set handle [open constraints/$block.sdc]
set text [read $handle]
close $handle
set lines {}
foreach line [split $text \n] {
  if {[regexp {^(\s*)#\s?(.*)$} $line -> indent words]} {
    lappend lines "${indent}comment [list $words]"
  } elseif {[string trim $line] eq ""} {
    lappend lines blank
  } else {
    lappend lines $line
  }
}
recorder eval [list set sdc_mode $mode]
recorder eval [join $lines \n]

set out [open $::env(HANDOFF_OUT) w]
puts $out "# $block, mode $mode: written by flow/lib/handoff_sdc.tcl from constraints/$block.sdc on the final layout"
puts $out "# port delays refer to the clock at the register nearest the mean clock arrival, at the $::env(HANDOFF_CORNER) corner"
puts $out ""
# groups as in the source, without those whose commands were all in branches not taken
set group {}
foreach line [concat $printed {{}}] {
  if {$line ne ""} {
    lappend group $line
    continue
  }
  if {[lsearch -not $group "#*"] >= 0} {
    puts $out [join $group \n]
    puts $out ""
  }
  set group {}
}
puts $out "# the clock tree is built"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "references $references"
