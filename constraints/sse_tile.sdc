# mode and period
if {$sdc_mode ni {func shift layout}} {
  error "unknown constraint mode $sdc_mode"
}
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 709
}

# core clock, gated in the spine
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
if {$sdc_mode eq "func"} {
  # functional mode: the scan muxes pass functional data
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: the clock gates follow their own enables
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # shift mode: every scan mux selects its chain input
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: every clock gate is held open by its test enable
  set_case_analysis 1 [get_ports test_mode]
}

# port drive and load
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# spine interfaces
# every port is a flop at the pin on both sides of the boundary with at most one spine register between tiles,
# so the tile keeps 30% of the period on each side and the channel and spine wiring get the rest
set boundary_delay [expr {ceil(0.7 * $core_period)}]
set boundary_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $boundary_delay $boundary_inputs
# the fastest path into the tile still leaves a spine port flop, 23 ps at FF for SDFHx1 in SLVT, so hold is
# judged from 20 ps on
set_input_delay {*}$core -min 20 $boundary_inputs
set_output_delay {*}$core -max $boundary_delay [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

if {$sdc_mode eq "layout"} {
  # layout times both modes at the core period with scan_en and test_mode free, so that shift paths get hold
  # repair; both are static in every real mode, and func and shift hold them constant by case analysis, so no
  # sign-off mode times their paths to the scan enables and the clock gates' test enables
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
