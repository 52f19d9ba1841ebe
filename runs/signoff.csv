name,figure,value
sse_tile,bench_cycles,16845
sse_tile,bench_idle_end_ns,1528.2
sse_tile,bench_idle_start_ns,110.2
sse_tile,bench_qr_cycles_per_snapshot,9
sse_tile,bench_qr_drain_cycles,4701
sse_tile,bench_qr_paced_cycles_per_snapshot,9
sse_tile,bench_qr_paced_held_cycles,0
sse_tile,bench_qr_startup_cycles,4006
sse_tile,bench_quarter_end_ns,15511.9
sse_tile,bench_quarter_start_ns,9386.1
sse_tile,bench_workload_end_ns,5229.9
sse_tile,bench_workload_start_ns,3698.5
sse_tile,cell_area_um2,13594.8
sse_tile,core_area_um2,18799.2
sse_tile,die_area_um2,19399
sse_tile,excepted_endpoints,0
sse_tile,exceptions,4
sse_tile,hold_slack_ns,0.003442
sse_tile,period_ns,0.709
sse_tile,power_mw,56.5699
sse_tile,setup_slack_ns,0.016006
sse_tile,synth_cells,79873
sse_tile,timed_endpoints,57742
sse_tile,wire_length_um,680600
sse_tile_e3,bench_cycles,13842
sse_tile_e3,bench_idle_end_ns,1528.2
sse_tile_e3,bench_idle_start_ns,110.2
sse_tile_e3,bench_qr_cycles_per_snapshot,6
sse_tile_e3,bench_qr_drain_cycles,3153
sse_tile_e3,bench_qr_paced_cycles_per_snapshot,6
sse_tile_e3,bench_qr_paced_held_cycles,0
sse_tile_e3,bench_qr_startup_cycles,3271
sse_tile_e3,bench_quarter_end_ns,10845.2
sse_tile_e3,bench_quarter_start_ns,6761.4
sse_tile_e3,bench_workload_end_ns,4198.3
sse_tile_e3,bench_workload_start_ns,3177.4
sse_tile_e3,cell_area_um2,16792.2
sse_tile_e3,core_area_um2,23656.7
sse_tile_e3,die_area_um2,24327.7
sse_tile_e3,excepted_endpoints,0
sse_tile_e3,exceptions,4
sse_tile_e3,hold_slack_ns,0.001249
sse_tile_e3,period_ns,0.709
sse_tile_e3,power_mw,77.7433
sse_tile_e3,setup_slack_ns,0.010752
sse_tile_e3,synth_cells,101767
sse_tile_e3,timed_endpoints,70964
sse_tile_e3,wire_length_um,716015
sse_top,bench_cycles,16845
sse_top,bench_idle_end_ns,1528.2
sse_top,bench_idle_start_ns,110.2
sse_top,bench_qr_cycles_per_snapshot,9
sse_top,bench_qr_drain_cycles,4701
sse_top,bench_qr_paced_cycles_per_snapshot,9
sse_top,bench_qr_paced_held_cycles,0
sse_top,bench_qr_startup_cycles,4006
sse_top,bench_quarter_end_ns,15511.9
sse_top,bench_quarter_start_ns,9386.1
sse_top,bench_workload_end_ns,5229.9
sse_top,bench_workload_start_ns,3698.5
sse_top,cell_area_um2,15849.4
sse_top,core_area_um2,79444.5
sse_top,die_area_um2,249250
sse_top,excepted_endpoints,424
sse_top,exceptions,10
sse_top,hold_slack_ns,0.009341
sse_top,max_delays_ns,0.709
sse_top,period_ns,0.709
sse_top,power_mw,601.118
sse_top,setup_slack_ns,0.006636
sse_top,synth_cells,79178
sse_top,timed_endpoints,83674
sse_top,wire_length_um,1.88625e+06
sse_top_e3,bench_cycles,13842
sse_top_e3,bench_idle_end_ns,1528.2
sse_top_e3,bench_idle_start_ns,110.2
sse_top_e3,bench_qr_cycles_per_snapshot,6
sse_top_e3,bench_qr_drain_cycles,3153
sse_top_e3,bench_qr_paced_cycles_per_snapshot,6
sse_top_e3,bench_qr_paced_held_cycles,0
sse_top_e3,bench_qr_startup_cycles,3271
sse_top_e3,bench_quarter_end_ns,10845.2
sse_top_e3,bench_quarter_start_ns,6761.4
sse_top_e3,bench_workload_end_ns,4198.3
sse_top_e3,bench_workload_start_ns,3177.4
sse_top_e3,cell_area_um2,16490.8
sse_top_e3,core_area_um2,85925.9
sse_top_e3,die_area_um2,291761
sse_top_e3,excepted_endpoints,424
sse_top_e3,exceptions,10
sse_top_e3,hold_slack_ns,0.008958
sse_top_e3,max_delays_ns,0.709
sse_top_e3,period_ns,0.709
sse_top_e3,power_mw,777.744
sse_top_e3,setup_slack_ns,0.016052
sse_top_e3,synth_cells,82244
sse_top_e3,timed_endpoints,88764
sse_top_e3,wire_length_um,1.94933e+06
