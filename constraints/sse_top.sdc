# mode and periods
if {$sdc_mode ni {func shift layout}} {
  error "unknown constraint mode $sdc_mode"
}
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 709
}
set ring_period 10000

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their own delays carry twice the derate
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# snapshot input, west edge; shift mode takes the 30% of other ports
set snap_delay [expr {$sdc_mode eq "shift" ? 0.3 * $core_period : 285}]
set snap_inputs [get_ports {snap_in_valid snap_in_last snap_in_data[*]}]
set_input_delay {*}$core -max $snap_delay $snap_inputs
set_input_delay {*}$core -min 0 $snap_inputs
set_output_delay {*}$core -max $snap_delay [get_ports snap_in_ready]
set_output_delay {*}$core -min 0 [get_ports snap_in_ready]

# results, east edge
set result_delay [expr {$sdc_mode eq "shift" ? 0.3 * $core_period : 355}]
set result_outputs [get_ports {res_out_valid res_out_last res_out_data[*]}]
set_output_delay {*}$core -max $result_delay $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max $result_delay [get_ports res_out_ready]
set_input_delay {*}$core -min 0 [get_ports res_out_ready]

# scan, 30% of the period
# the last chain holds the ring's flops and shifts on ring_clk
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs {scan_en test_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set scan_delay [expr {ceil(0.3 * $core_period)}]
set_input_delay {*}$core -max $scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set ring_scan_delay [expr {ceil(0.3 * $ring_period)}]
set_input_delay {*}$ring -max $ring_scan_delay [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max $ring_scan_delay [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]
if {$sdc_mode eq "layout"} {
  # layout times both modes at the core period with scan_en and test_mode free, so that shift paths get hold
  # repair; both are static in every real mode, and func and shift hold them constant by case analysis, so no
  # sign-off mode times their paths to the scan enables and the clock gates' test enables
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# configuration ring, south edge
set ring_inputs [get_ports {ring_in ring_en ring_update}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# resets
# both resets assert asynchronously and are released by their synchronizers, so only a delay bound is kept
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# the ring's shadow and status words cross under a request and acknowledge handshake with two-flop synchronizers,
# so the paths are bounded to one core period to keep every bit of a word within one cycle of the handshake
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the two clocks are unrelated, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
