set top_module sse_top

# the grade: engines a tile, two in release 1.x
set engines [expr {[info exists ::env(FLOW_ENGINES)] ? $::env(FLOW_ENGINES) : 2}]
set tile_build [file join [file dirname $build] sse_tile]
set sram_masters {fakeram7_256x256 fakeram_256x64 fakeram7_128x64}
set macro_lefs [lmap master $sram_masters {file join $platform lef $master.lef}]
lappend macro_lefs $tile_build/sse_tile.lef
set macro_libs [dict create \
  slow [concat [lmap master $sram_masters {file join $platform lib NLDM $master.lib}] $tile_build/sse_tile_slow.lib] \
  fast [concat [lmap master $sram_masters {file join $platform lib NLDM $master.lib}] $tile_build/sse_tile_fast.lib]]

# outline: two rows of four tiles around the spine
# the tile derives its outline from the same spine height, so the two values must match
set tile_gap 4.0
set spine_height 130.0
set core_margin 2.16
set site_width 0.054
set row_height 0.270

# spine macros: a bank is two 256x256 macros facing a shared pin channel; the macros stand in stacks at
# macro_channel from one tile row, and the band left beside each stack holds the spine's logic and wires
set bank_channel 8.0
set macro_gap 6.0
set macro_channel 8.0

# bumps: a 50 um array over the die, VDD and VSS alternating along both rows and columns, the first
# bump centre 25 um from the die origin on both axes and a VDD bump; a bump's pad covers 16 um
set bump_pitch 50.0
set bump_first 25.0
set bump_pad 16.0
set bump_nets {VDD VSS}

# M8 and M9 meshes: straps of both nets alternate, 16 a net every two bump pitches; 2 um is the widest
# strap that the kit allows on these layers
set mesh_width 2.0
set mesh_straps 16
# Cut arrays from M7 to M8 and from M8 to M9. Release 1.x keeps sparse arrays, which held the via count
# near that of its first grid. A tile of three engines draws 77.7 mW against 57.0, and full arrays take
# the drop estimate of its placed top from 2.11% to 1.79% (VDD).
if {$engines == 2} {
  set m7_m8_cuts {-cut_pitch {0.2 0.2}}
  set m8_m9_cuts {-cut_pitch {0.4 0.4}}
} else {
  set m7_m8_cuts {}
  set m8_m9_cuts {}
}

# layers
set signal_layers M2-M7
set clock_layers M4-M7

# scan: every tile chain passes through the spine, the other chains hold spine flops alone
set scan_exclude {*first_stage* *second_stage*}

# margins of the top's repairs, in ps
set hold_margin 10
set setup_margin 10

# placement
set place_density 0.65
# SRAM flops within this depth of a macro's pin edge, and of a bank's pin channel into the open spine
set macro_band_depth 10.0
set bank_band_depth 20.0
# port flops within this depth of the west and east die edges
set port_band_depth 10.0
