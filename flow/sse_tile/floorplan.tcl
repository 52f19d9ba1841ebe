source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/$block/setup.tcl

read_layouts $macro_lefs
read_timing $macro_libs
read_verilog $build/synth.v
link_design $top_module
read_constraints layout
set_wire_values

# outline: the laid-out netlist with scan flops at the target utilization
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {$count_scan_growth && [regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2" [instance_area] $scan_growth]
set core_area [expr {([instance_area] + $scan_growth) * $layout_growth / $utilization}]

# 4 w = r (2 h + s) with w h = A gives 2 r h^2 + r s h - 4 A = 0
set r $block_ratio
set s $spine_height
set height [expr {(-$r * $s + sqrt($r * $r * $s * $s + 32 * $r * $core_area)) / (4 * $r)}]
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * ceil($core_area / $height / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins on the spine edge, one group per interface
foreach {group patterns} $pin_groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $ports -group
}
set_io_pin_constraint -direction input -region top:*
set_io_pin_constraint -direction output -region top:*
# spread the pins over the whole edge: clumped groups overflowed the top's routing at the tile's edge
set pin_count [llength [concat [all_inputs] [all_outputs]]]
set pin_spacing [expr {0.9 * $die_width * [llength $pin_layers] / $pin_count}]
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_spacing

# taps and supply
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source flow/$block/power.tcl

swap_scan_flops $scan_exclude

save_stage 2_floorplan
report_stage 2_floorplan
