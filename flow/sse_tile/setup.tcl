set top_module sse_tile
set macro_lefs {}
set macro_libs {slow {} fast {}}

# the grade: engines a tile, two in release 1.x
set engines [expr {[info exists ::env(FLOW_ENGINES)] ? $::env(FLOW_ENGINES) : 2}]

# outline, from the synthesized area; its shape makes the block 1.6:1, four tiles wide and two tiles and
# the spine high, so spine_height must match the top's
set utilization 0.68
# Release 1.x summed the scan flops' growth in whole square microns, which dropped it, and covered it by
# 12% of layout growth; it keeps that outline. Other grades count the scan growth and add 3% for the
# buffers and repair of placement and the clock tree.
if {$engines == 2} {
  set count_scan_growth 0
  set layout_growth 1.12
} else {
  set count_scan_growth 1
  set layout_growth 1.03
}
set block_ratio 1.6
set spine_height 130.0
set core_margin 1.08

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M3 M5}

# interfaces along the spine edge
set pin_groups {
  snap {snap_data*}
  control {ctl_* tile_id*}
  broadcast_in {bcast_in_*}
  broadcast_out {bcast_out_*}
  park {park_*}
  exchange {xchg_*}
  scan {scan_* test_mode}
}

# scan: one chain per scan port; synchronizer stages stay out of the chains
set scan_exclude {*first_stage* *second_stage*}

# placement
set place_density 0.72
# port flops within this depth of the spine edge; static inputs need none
set port_band_depth 8.0
set port_flop_skip {clk tile_id* scan_en test_mode}
