add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels: rails on M1 and M2, straps on M5 and M6 as in the tile
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole block, crossing the tiles' M6 supply pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.52 -pitch 10.8 -offset 1.0

# M8 and M9 meshes under the bumps: straps of VDD and VSS alternate, and the first VDD strap stands a
# quarter of the mesh pitch below the first bump on both layers, so that a pad of either net covers
# three straps of its own net in each direction
set mesh_pitch [format %.3f [expr {2 * $bump_pitch / $mesh_straps}]]
set mesh_spacing [format %.3f [expr {$mesh_pitch / 2 - $mesh_width}]]
set mesh_first [expr {$bump_first - $mesh_pitch / 4}]
set mesh_offset [expr {fmod($mesh_first - $core_margin - $mesh_width, $mesh_pitch) + $mesh_width}]
foreach layer {M9 M8} {
  add_pdn_stripe -grid top -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with POWER
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default via arrays between these layers break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
# cut arrays where the meshes cross follow the grade (setup.tcl)
add_pdn_connect -grid top -layers {M7 M8} {*}$m7_m8_cuts
add_pdn_connect -grid top -layers {M8 M9} {*}$m8_m9_cuts

# tiles: the tiles route only up to M6, so M7 runs dense over them, every 2.7 um a net as the tiles' M6
# supply pins do, and each crossing gets its via array
define_pdn_grid -name tiles -macro -cells sse_tile -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8} {*}$m7_m8_cuts

# SRAMs: their M4 supply pins meet M5 straps run over them
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Where an M7 stripe of the block's grid ends on an M6 strap, the grid adds a one-row via array at each
# edge of that strap beside its full array, and the two break the deck's cut spacing (232 router
# markers on V6 in the first routed top of 630.396 um). The full array already joins the layers, so any
# V6 array that lies within 0.1 um of a taller one on the same stripe is removed.
set edge_arrays {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    set columns [dict create]
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match via6_7_* [$via getName]]} {
        continue
      }
      dict lappend columns [$box xMin] $box
    }
    dict for {x boxes} $columns {
      foreach box $boxes {
        foreach other $boxes {
          set height [expr {[$box yMax] - [$box yMin]}]
          if {$other eq $box || [$other yMax] - [$other yMin] <= $height} {
            continue
          }
          if {[$box yMax] > [$other yMin] - 100 && [$box yMin] < [$other yMax] + 100} {
            lappend edge_arrays $box
            break
          }
        }
      }
    }
  }
}
foreach box $edge_arrays {
  odb::dbSBox_destroy $box
}
puts "power: removed [llength $edge_arrays] edge via arrays on V6"
