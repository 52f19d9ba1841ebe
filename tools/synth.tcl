set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
# the first file sets the units; SRAM views come last
foreach vt {R L SL} {
  foreach kind {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $kind ${vt}VT_SS_nldm]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# cells the flow can't use
# DFFHQx4 has no scan twin, and SDF and ICG cells come only from the scan swap and the RTL wrappers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# registers pair by name with the RTL, so that equivalence and sign-off's register checks follow them;
# SYNTH_REGISTERS=free lets equal registers join and registers store the complement, for area trials only
if {$::env(SYNTH_REGISTERS) eq "keep"} {
  set_register_policy keep
  set_keep_registers
  set_design_rules -same_polarity
}

# SLVT must stay under 32% of the instances; at the default price of 0.04 the tile took 35%, at 0.07 it
# takes 30%
set_layout_estimate -figures {leak_price 0.07}

# design
set options [list -top $top]
foreach define $::env(SYNTH_DEFINES) {
  lappend options -define $define
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages $out/stages -removed $out/removed.txt

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
