source flow/lib/platform.tcl

# typical views, the SRAMs' and the tile's at the top
set macro_libs {}
if {$block eq "sse_top"} {
  foreach master {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
    lappend macro_libs [file join $platform lib NLDM $master.lib]
  }
  lappend macro_libs $::env(POWER_TILE_LIB)
}
read_timing [dict create typical $macro_libs] typical
read_db $::env(POWER_ODB)

# Each clock is defined again as a virtual clock of the same name and period once the constraints are read.
# Otherwise the pins between a clock port and the first clock gate take the clock's activity in place of the
# simulated one, and a tile whose clock is stopped in the spine is priced as if its clock ran.
read_constraints func
foreach clock [get_clocks *] {
  create_clock -name [get_name $clock] -period [get_property $clock period]
}

# parasitics of the routed layout, as the flow wrote them; without them the measurement does not run
set_wire_values
if {![file exists $::env(POWER_SPEF)]} {
  puts "POWER ERROR: no parasitics at $::env(POWER_SPEF)"
  exit 1
}
read_spef $::env(POWER_SPEF)

# one report a window and scope
foreach {saif scope report} $::env(POWER_JOBS) {
  read_saif -scope $scope $saif
  report_activity_annotation > $report.annotation
  report_power -corner typical -digits 4 -format json > $report.json
}
