set platform $::env(PLATFORM_DIR)
set block $::env(FLOW_BLOCK)
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)/$block
} else {
  set build build/$block
}
set_thread_count $::env(FLOW_THREADS)

set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}

proc read_layouts {macro_lefs} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# slow corner for setup, fast for hold, typical for power; a view is written with one corner alone
proc read_timing {macro_libs {corners {slow fast}}} {
  global platform
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {R L SL} {
      foreach kind {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $kind ${vt}VT_${tag}_nldm]
      }
    }
    if {[dict exists $macro_libs $corner]} {
      foreach lib [dict get $macro_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }

  # as in synthesis: the fractional drives route badly, and DFFHQx4 has no scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  # the platform's clock estimate is 51 ohm/um; the tree is routed on M5 and up, which has 19
  set_wire_rc -clock -layer M5
}

# extraction into a SPEF, which the timer then reads
proc extract_to_timer {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc read_constraints {mode} {
  global block
  set ::sdc_mode $mode
  read_sdc constraints/$block.sdc
}

proc open_stage {stage} {
  global build
  read_db $build/$stage.odb
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

proc instance_area {} {
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc report_stage {stage} {
  global build
  set report $build/$stage.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -corner slow > $report
  report_checks -path_delay min -group_path_count 10 -corner fast >> $report
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set out [open $build/$stage.figures w]
  puts $out "wns [format %.1f $setup]"
  puts $out "tns [format %.1f $tns]"
  puts $out "hold [format %.1f $hold]"
  puts $out "instances [llength [[ord::get_db_block] getInsts]]"
  puts $out "area [format %.1f [instance_area]]"
  close $out
}
