foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)

# the hand-off constraints must stand alone, so any file that they source is refused
rename source tcl_source
proc source {args} {
  error "the constraints source [lindex $args end]"
}

# every message between the two marks comes from the constraints
puts "constraints begin"
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  puts "Error: $message"
}
puts "constraints end"

# Sign-off lists the worst path of each endpoint with its startpoint, so a group's figure here is taken the
# same way: the worst slack over the endpoints whose worst path starts at an input of the group or ends at
# one of its outputs.
foreach {group patterns} $::env(VIEW_GROUPS) {
  set ports [get_ports $patterns]
  set inputs {}
  set outputs {}
  foreach port $ports {
    switch [get_property $port direction] {
      input { lappend inputs [get_full_name $port] }
      output { lappend outputs $port }
    }
  }
  foreach side {max min} {
    # the paths of one search are freed by the next, so each is read at once
    set ends {}
    if {[llength $inputs]} {
      foreach path [find_timing_paths -from [get_ports $inputs] -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
      }
    }
    set slacks {}
    if {[llength $ends]} {
      foreach path [find_timing_paths -to $ends -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path startpoint]] in $inputs} {
          lappend slacks [get_property $path slack]
        }
      }
    }
    if {[llength $outputs]} {
      foreach path [find_timing_paths -to $outputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        lappend slacks [get_property $path slack]
      }
    }
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    puts "slack $group $side $worst [llength $inputs] [llength $outputs]"
  }
}
