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

# bumps alternate VDD and VSS every 50 um along x; four M9 straps run under each bump column, and M8
# ties the columns together every 25 um
foreach {net column} {VDD 25.0 VSS 75.0} {
  foreach shift {-6 -2 2 6} {
    add_pdn_stripe -grid top -layer M9 -nets $net -width 1.6 -pitch 100.0 -offset [expr {$column + $shift - 0.8}]
  }
}
foreach {net row} {VDD 12.5 VSS 37.5} {
  foreach shift {-2 2} {
    add_pdn_stripe -grid top -layer M8 -nets $net -width 1.6 -pitch 50.0 -offset [expr {$row + $shift - 0.8}]
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default via arrays between these layers break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins meet the M7 straps
define_pdn_grid -name tiles -macro -cells sse_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply pins meet M5 straps run over them
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
